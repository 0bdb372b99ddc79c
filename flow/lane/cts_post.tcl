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

# SRAM clock gates up the tree
# Each SRAM's clock pin comes a gate's delay after the registers that drive
# its inputs, which then need that much hold delay on top of the SRAM's
# 50 ps. Each gate's clock pin is moved up the tree until the SRAM pin
# comes about 30 ps ahead of the registers' mean at SS: where the tree
# builder left it, the pins came 34 ps after the bank writer's registers
# and the SRAM inputs took 240 hold buffers (lane run L2).
source $::env(PROJECT_ROOT)/flow/common/clock_skew.tcl
set mean_arrival [mean_arrival_of *]
foreach {pin net} $::sram_clock_pins {
    set sram [$pin getInst]
    set gate [[$net getFirstOutput] getInst]
    set late [expr {[rise_arrival [get_pins [$sram getName]/[[$pin getMTerm] getName]]] - ($mean_arrival - 30.0)}]
    lassign [move_gate_up $gate $late 10.0] advance best
    utl::info FLW 975 [format "cts_post: %s %.1f ps after its aim, its gate %s moved %.1f ps up the tree%s" \
                           [$sram getName] $late [$gate getName] $advance \
                           [expr {$best eq "" ? "" : " onto [$best getName]"}]]
}
estimate_parasitics -placement

# Clock-net slew, before the repair times the tree
source $::env(PROJECT_ROOT)/flow/common/clock_slew.tcl
repair_clock_slew clk $::env(CLOCK_SLEW_LIMIT)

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

# The tree is final from here on
source $::env(PROJECT_ROOT)/flow/common/tree_freeze.tcl
freeze_clock_tree clk

report_worst_slack -max
report_worst_slack -min
report_tns
