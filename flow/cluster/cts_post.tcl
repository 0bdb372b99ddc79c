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
# Write stage and SRAM clock gates up the tree
# ----------------------------------------------------------------------------
# The tree builder balances each SRAM's clock gate with the registers, so
# the SRAM's own clock pin comes a gate's delay later: 64 ps after the
# registers' mean at SS in run F1 of release 1.2. The SRAMs need 50 ps of
# hold on their inputs at every corner. Each gate's clock pin is moved up
# the tree, one buffer at a time, as long as it arrives no more than 10 ps
# ahead of its aim (SS, placement wires). Each SRAM aims 40 ps ahead of the
# registers that drive its inputs (the descriptor queue's own, and the
# tensor banks' write stage), and the stage itself 15 ps ahead of the
# drains that feed it. With all of them on the registers' mean, the stage's
# 537 inputs took 915 hold buffers, the banks' write data 195 and the
# queue's 45 (top run P1).
source $::env(COMMON_FLOW)/clock_skew.tcl
set block [ord::get_db_block]

set mean_arrival [mean_arrival_of *]
set drain_mean   [mean_arrival_of g_lane*.u_drain.*]
set stage_mean   [mean_arrival_of u_tensor_banks.stage_*]
utl::info FLW 974 [format "cts_post: mean clock arrival %.1f ps, drains %.1f ps, write stage %.1f ps" \
                       $mean_arrival $drain_mean $stage_mean]

# Write stage
# Each of the stage's gates is judged by its own registers, since the stage
# spreads along the banks and its arrivals over 80 ps (run P3).
set stage_gates [dict create]
foreach inst [$block getInsts] {
    if {[string match u_tensor_banks.stage_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set gate [gate_of $inst]
        if {$gate ne ""} {
            dict lappend stage_gates [$gate getName] [rise_arrival [get_pins [$inst getName]/CLK]]
        }
    }
}
dict for {name arrivals} $stage_gates {
    set gate [$block findInst $name]
    set late [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - ($drain_mean - 15.0)}]
    if {$late <= 0.0} {
        continue
    }
    lassign [move_gate_up $gate $late 5.0] advance net
    if {$net eq "" && $late > 8.0} {
        # A whole buffer level is more than the gate needs: it goes up one
        # level behind a small buffer of its own, which takes part of it back
        set at     [rise_arrival [get_pins $name/CLK]]
        set clock  [$gate findITerm CLK]
        set old    [$clock getNet]
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            $clock disconnect
            $clock connect $net
            remove_unloaded_buffers $old
            lassign [$gate getLocation] x y
            set unit [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $name/CLK] \
                -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
                -buffer_name stage_clock_pad -net_name stage_clock_pad
            [$clock getNet] setSigType CLOCK
            estimate_parasitics -placement
            set advance [expr {$at - [rise_arrival [get_pins $name/CLK]]}]
        }
    }
    utl::info FLW 979 [format "cts_post: write stage gate %s, %d registers %.1f ps late, moved %.1f ps up the tree%s" \
                           $name [llength $arrivals] $late $advance [expr {$net eq "" ? "" : " onto [$net getName]"}]]
}
estimate_parasitics -placement
set stage_mean [mean_arrival_of u_tensor_banks.stage_*]
set queue_mean [mean_arrival_of u_desc_queue.*]

# A gate far from the new net's driver gets a buffer of its own beside that
# driver, so that the long branch does not slow the net's other loads (73 ps
# at TT on a leaf net that took SRAM gates, run P3)
proc isolate_far_load {iterm net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return
    }
    set unit  [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {abs($driver_x - $load_x) + abs($driver_y - $load_y) <= 25 * $unit} {
        return
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $pin \
        -location [list [expr {$driver_x / double($unit)}] [expr {$driver_y / double($unit)}]] \
        -buffer_name clock_branch -net_name clock_branch
    [$iterm getNet] setSigType CLOCK
}

# SRAMs
foreach {pin net} $::sram_clock_pins {
    set sram     [$pin getInst]
    set sram_pin [get_pins [$sram getName]/[[$pin getMTerm] getName]]
    set gate     [[$net getFirstOutput] getInst]
    set aim      [expr {[string match u_tensor_banks.* [$sram getName]] ? $stage_mean - 40.0 : $queue_mean - 40.0}]
    set late     [expr {[rise_arrival $sram_pin] - $aim}]
    lassign [move_gate_up $gate $late 10.0] advance best
    if {$best ne ""} {
        isolate_far_load [$gate findITerm CLK] $best
    }
    utl::info FLW 975 [format "cts_post: %s %.1f ps after its aim, its gate %s moved %.1f ps up the tree%s" \
                           [$sram getName] $late [$gate getName] $advance \
                           [expr {$best eq "" ? "" : " onto [$best getName]"}]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lane clock pins
# ----------------------------------------------------------------------------
# The tree builder puts each lane's clock pin where the pin's arrival and
# the lane's own insertion meet the registers' mean. The lanes' outputs into
# the drains then took 552 hold buffers at the top (run P2), while they had
# 58 ps of setup and the top's paths into the lanes 222 ps of hold. A buffer
# ahead of each lane's pin makes the lanes that much later on purpose.
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set pin  [get_pins $lane/clk]
    set box  [[[$block findInst $lane] findITerm clk] getBBox]
    set unit [$block getDbUnitsPerMicron]
    set at   [rise_arrival $pin]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pin \
                    -location [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]] \
                    -buffer_name lane_clock_delay -net_name lane_clock_delay]
    [[[$block findInst $lane] findITerm clk] getNet] setSigType CLOCK
    estimate_parasitics -placement
    utl::info FLW 1016 [format "cts_post: %s clock pin %.1f ps, %.1f ps behind its buffer" \
                           $lane $at [rise_arrival $pin]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# The chains were stitched at placement, before the tree. With the clock
# arrivals now final, each segment is ordered down the tree, so that a
# shift mostly stays on one leaf or goes from a later leaf to an earlier
# one and needs no hold delay.
source $::env(CLUSTER_FLOW)/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup and hold of the functional and shift paths
source $::env(CLUSTER_FLOW)/repair_modes.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The tree is final from here on
source $::env(COMMON_FLOW)/tree_freeze.tcl
freeze_clock_tree {clk ring_clk}

# Reports, functional mode
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
unset_case_analysis [get_ports scan_en]
