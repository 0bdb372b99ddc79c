# ============================================================================
# parasitics.tcl : wire values, derates and barred cells on each load
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The flow passes its constraints from stage to stage through write_sdc,
# which drops the timing derates, so they are applied again on every load
source $::env(PROJECT_ROOT)/constraints/vdec_cluster.common.sdc

# The flow bars its cells in some steps only. Its post-placement repair
# would otherwise take the thin xp cells.
set_dont_use $::env(DONT_USE_CELLS)
