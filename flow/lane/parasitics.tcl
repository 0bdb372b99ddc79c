# ============================================================================
# parasitics.tcl : wire values and derates on every load of a stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The flow hands its constraints from stage to stage through write_sdc, which
# drops the timing derates. They are applied again each time a stage loads.
source $::env(PROJECT_ROOT)/constraints/vdec_lane.common.sdc
