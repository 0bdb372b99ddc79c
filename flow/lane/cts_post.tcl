# ============================================================================
# cts_post.tcl : SRAM clock pins, constraints and repair after the tree
# ============================================================================

# SRAM clock pins
foreach {pin net} $::sram_clock_pins {
    $pin connect $net
}
puts "SRAM clock pins put back: [expr {[llength $::sram_clock_pins] / 2}]"

# Constraints
# The port delays now count from the mean arrival at the registers
set ::clock_tree_built 1
source $::env(LANE_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold with the delay cells
# The kit's delay cells give two to three times a BUFx2's delay for 1.4 times
# its area, so hold repair alone may use them.
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
