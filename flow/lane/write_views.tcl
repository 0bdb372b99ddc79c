# ============================================================================
# write_views.tcl : lane abstract or timing view of one corner
# ============================================================================

set view $::env(LANE_VIEW)
set dir  $::env(VIEW_DIR)

# Abstract
if {$view eq "lef"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $dir/vdec_lane.lef
    exit
}

# Libraries of the one corner. With several loaded, the fast view would
# take the slow clock-to-output.
set libs [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env([dict get $libs $view]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints
# The model would count a driving cell on the clock port into every arc,
# and the top puts its own derates on the lane, so neither is read here
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_timing_derate {}
proc set_timing_derate {args} {}

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/vdec_lane.budgets.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Timing view
# The model carries the lane's own insertion delay, which the top's tree
# balances against, and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vdec_lane_$view $dir/vdec_lane_$view.lib
