# ============================================================================
# write_views.tcl : cluster abstract, constraints or one corner's timing view
# ============================================================================

set view $::env(CLUSTER_VIEW)
set dir  $::env(VIEW_DIR)

# Abstract
if {$view eq "lef"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $dir/vdec_cluster.lef
    exit
}

# Libraries of the one corner. With several loaded, the fast view would
# take the slow clock-to-output.
set corner [expr {$view eq "sdc" ? "ss" : $view}]
set cells  [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
set lanes  [dict create ss LANE_LIB tt LANE_LIB_TT ff LANE_LIB_FAST]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env([dict get $cells $corner]) $::env(SRAM_LIBS) $::env([dict get $lanes $corner])] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Constraints of both modes
# ----------------------------------------------------------------------------
# Written once the tree stands, so that the port delays name the registers'
# mean arrival as their reference
if {$view eq "sdc"} {
    foreach mode {func scan_shift} {
        set ::clock_tree_built 1
        source $::env(PROJECT_ROOT)/constraints/vdec_cluster.$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc -digits 3 $dir/vdec_cluster.$mode.sdc
    }
    exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The model would count a driving cell on the clock port into every arc,
# and the chip puts its own derates on the cluster, so neither is read here
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_timing_derate {}
proc set_timing_derate {args} {}

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/vdec_cluster.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model carries the cluster's own insertion delay and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vdec_cluster_$view $dir/vdec_cluster_$view.lib
