# ============================================================================
# cts_post.tcl : SRAM clock pins, constraints and repair after the tree
# ============================================================================

# SRAM clock pins
foreach {pin net} $::sram_clock_pins {
    $pin connect $net
}
utl::info FLW 973 "cts_post: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins put back"

# Constraints
# The port delays now count from the mean arrival at the registers
set ::clock_tree_built 1
source $::env(CLUSTER_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup and hold of the functional and shift paths
source $::env(CLUSTER_FLOW)/repair_modes.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports, functional mode
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
unset_case_analysis [get_ports scan_en]
