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
# SRAM clock gates up the tree
# ----------------------------------------------------------------------------
# The tree builder balances each SRAM's clock gate with the registers, so
# the SRAM's own clock pin comes a gate's delay later: 64 ps after the
# registers' mean at SS in run F1. The write data then needs that much more
# hold delay at FF on top of the SRAM's 50 ps, and the 2,772 hold buffers
# ahead of the tensor banks were the top's largest class, on its most
# setup-critical paths. Each gate's clock pin is moved up the tree, one
# buffer at a time, as long as it arrives no more than 10 ps ahead of what
# puts the SRAM pin at the registers' mean (SS, placement wires).
proc rise_arrival {pin} {
    get_property $pin arrival_max_rise
}
set block [ord::get_db_block]
set arrivals {}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set arrival [rise_arrival [get_pins [$inst getName]/CLK]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [$inst getName]
        continue
    }
    lappend arrivals $arrival
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
utl::info FLW 974 [format "cts_post: %d registers, mean clock arrival %.1f ps; %d without a clock arrival %s" \
                       [llength $arrivals] $mean_arrival [llength $unclocked] [lrange $unclocked 0 4]]

foreach {pin net} $::sram_clock_pins {
    set sram     [$pin getInst]
    set sram_pin [get_pins [$sram getName]/[[$pin getMTerm] getName]]
    set gate     [[$net getFirstOutput] getInst]
    set gate_clk [$gate findITerm CLK]
    set gate_pin [get_pins [$gate getName]/CLK]
    set late     [expr {[rise_arrival $sram_pin] - $mean_arrival}]
    set at       [rise_arrival $gate_pin]
    set best     ""
    set advance  0.0
    set up       [$gate_clk getNet]
    for {set level 1} {$level <= 4} {incr level} {
        set driver [$up getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set gain  [expr {$at - [rise_arrival [get_pins [[$driver getInst] getName]/A]]}]
        if {$gain > $late + 10.0} {
            break
        }
        set best    [$input getNet]
        set advance $gain
        set up      $best
    }
    if {$best ne ""} {
        $gate_clk disconnect
        $gate_clk connect $best
    }
    utl::info FLW 975 [format "cts_post: %s %.1f ps after the mean, its gate %s moved %.1f ps up the tree%s" \
                           [$sram getName] $late [$gate getName] $advance \
                           [expr {$best eq "" ? "" : " onto [$best getName]"}]]
}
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
