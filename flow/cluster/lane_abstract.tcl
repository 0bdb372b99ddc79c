# ============================================================================
# lane_abstract.tcl : lane abstract from one of its saved stages
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LANE_STAGE).odb $::env(LANE_STAGE).sdc
write_abstract_lef -bloat_occupied_layers $::env(LANE_ABSTRACT)
