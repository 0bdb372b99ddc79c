# ============================================================================
# parasitics.tcl : wire values, derates and barred cells on each load
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The flow hands its constraints from stage to stage through write_sdc, which
# drops the timing derates. They are applied again each time a stage loads.
source $::env(PROJECT_ROOT)/constraints/vdec_lane.common.sdc

# The flow bars its cells only in some steps, and its floorplan and
# post-placement repair would otherwise take the thin xp cells
set_dont_use $::env(DONT_USE_CELLS)
