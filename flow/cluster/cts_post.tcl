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
# registers' mean at SS in run F1 of release 1.2. The SRAMs need 50 ps of
# hold on their inputs at every corner. Each gate's clock pin is moved up
# the tree, one buffer at a time, as long as it arrives no more than 10 ps
# ahead of its aim (SS, placement wires). The queue's SRAM aims 40 ps ahead
# of the queue's registers, and each tensor bank 30 ps ahead of the write
# stage, which puts its routed pin inside its window at FF. With the SRAMs
# on the registers' mean, the banks' write data took 195 hold buffers and
# the queue's 45 (top run P1).
source $::env(COMMON_FLOW)/clock_skew.tcl
set block [ord::get_db_block]

set mean_arrival [mean_arrival_of *]
set drain_mean   [mean_arrival_of g_lane*.u_drain.*]
set stage_mean   [mean_arrival_of u_tensor_banks.stage_*]
utl::info FLW 974 [format "cts_post: mean clock arrival %.1f ps, drains %.1f ps, write stage %.1f ps" \
                       $mean_arrival $drain_mean $stage_mean]
set queue_mean [mean_arrival_of u_desc_queue.*]

# A gate far from the new net's driver gets a buffer of its own beside that
# driver, so that the long branch does not slow the net's other loads (73 ps
# at TT on a leaf net that took SRAM gates, run P3). Returns that buffer.
proc isolate_far_load {iterm net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set unit  [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {abs($driver_x - $load_x) + abs($driver_y - $load_y) <= 25 * $unit} {
        return ""
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $pin \
        -location [list [expr {$driver_x / double($unit)}] [expr {$driver_y / double($unit)}]] \
        -buffer_name clock_branch -net_name clock_branch
    [$iterm getNet] setSigType CLOCK
    return [[[$iterm getNet] getFirstOutput] getInst]
}

# A pin that the moves leave more than 6 ps ahead of its aim gets the one
# delay buffer ahead of its gate, of three sizes tried, that brings it
# closest. Tree levels lie 35 to 40 ps apart here, and the window of the
# tensor banks' SRAM pins at SS is 15 ps wide under their planned lead.
proc trim_early_pin {pin gate aim} {
    set late [expr {[rise_arrival $pin] - $aim}]
    if {$late >= -6.0} {
        return ""
    }
    set clk      [$gate findITerm CLK]
    set gate_pin [get_pins [$gate getName]/CLK]
    set unit     [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$gate getLocation] x y
    set location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
    set best      $late
    set best_cell ""
    foreach cell {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} {
        insert_buffer -buffer_cell $cell -load_pins $gate_pin -location $location \
            -buffer_name clock_trim -net_name clock_trim
        set trial_net [$clk getNet]
        set buffer    [[$trial_net getFirstOutput] getInst]
        estimate_parasitics -placement
        set trial [expr {[rise_arrival $pin] - $aim}]
        set above [[$buffer findITerm A] getNet]
        $clk disconnect
        $clk connect $above
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $trial_net
        if {abs($trial) < abs($best)} {
            set best      $trial
            set best_cell $cell
        }
    }
    if {$best_cell ne ""} {
        insert_buffer -buffer_cell $best_cell -load_pins $gate_pin -location $location \
            -buffer_name clock_trim -net_name clock_trim
        [$clk getNet] setSigType CLOCK
    }
    estimate_parasitics -placement
    return [format "%.1f ps ahead of its aim, %s" [expr {-$late}] \
                [expr {$best_cell eq "" ? "no delay buffer brings it closer" : "a $best_cell ahead of its gate, then [format %.1f $best] ps after its aim"}]]
}

# SRAMs
# The branch buffer and its long wire come after the move and put the pin
# 20 to 45 ps behind the place that the move chose (top run P16), so the
# branch buffer is then moved up the tree in its turn.
foreach {pin net} $::sram_clock_pins {
    set sram     [$pin getInst]
    set sram_pin [get_pins [$sram getName]/[[$pin getMTerm] getName]]
    set gate     [[$net getFirstOutput] getInst]
    set aim      [expr {[string match u_tensor_banks.* [$sram getName]] ? $stage_mean - 30.0 : $queue_mean - 40.0}]
    set late     [expr {[rise_arrival $sram_pin] - $aim}]
    lassign [move_gate_up $gate $late 10.0] advance best
    set branch ""
    if {$best ne ""} {
        set branch [isolate_far_load [$gate findITerm CLK] $best]
    }
    utl::info FLW 975 [format "cts_post: %s %.1f ps after its aim, its gate %s moved %.1f ps up the tree%s" \
                           [$sram getName] $late [$gate getName] $advance \
                           [expr {$best eq "" ? "" : " onto [$best getName]"}]]
    if {$branch ne ""} {
        estimate_parasitics -placement
        set late [expr {[rise_arrival $sram_pin] - $aim}]
        lassign [move_pin_up [$branch findITerm A] $late 10.0] advance best
        utl::info FLW 978 [format "cts_post: %s %.1f ps after its aim behind %s, which moved %.1f ps up the tree%s" \
                               [$sram getName] $late [$branch getName] $advance \
                               [expr {$best eq "" ? "" : " onto [$best getName]"}]]
    }
    estimate_parasitics -placement
    set how [trim_early_pin $sram_pin $gate $aim]
    if {$how ne ""} {
        utl::info FLW 979 "cts_post: [$sram getName] $how"
    }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates down their buffer chains
# ----------------------------------------------------------------------------
# The tree builder hangs a small gate high in the tree and balances its
# registers with a chain of buffers behind it, so that the gate's clock pin
# comes up to 140 ps before its registers' (m_axis_tready into the output
# registers' gates, top run P1). Where a gate's enable has less setup slack
# than CLUSTER_PUSH_LIMIT (ps), its registers lie within 30 um and the chain
# has no branch, the chain is put ahead of the gate: the gate then drives
# its registers directly, sized to the chain's last buffer, and its clock
# pin comes about as much later as the chain's delay.
set push_limit $::env(CLUSTER_PUSH_LIMIT)
set_case_analysis 0 [get_ports scan_en]
proc chain_below {gate} {
    set chain {}
    set net [[$gate findITerm GCLK] getNet]
    while {$net ne "NULL"} {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $chain
}
set pushed 0
foreach gate [$block getInsts] {
    # Gates held in a region already sit by their enable's source
    if {![string match ICG* [[$gate getMaster] getName]] || [string match spare_* [$gate getName]]
        || [$gate getGroup] ne "NULL"} {
        continue
    }
    set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    if {![string is double -strict $slack] || $slack >= $push_limit} {
        continue
    }
    set chain [chain_below $gate]
    if {[llength $chain] == 0} {
        continue
    }
    set sink_net [[[lindex $chain end] findITerm Y] getNet]
    set box      [$sink_net getTermBBox]
    if {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) > 30 * [$block getDbUnitsPerMicron]} {
        continue
    }
    set before [rise_arrival [get_pins [$gate getName]/CLK]]
    set above  [[$gate findITerm CLK] getNet]
    set gated  [[$gate findITerm GCLK] getNet]
    set first  [lindex $chain 0]
    set sinks  [lsearch -all -inline -not [lmap iterm [$sink_net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    [$gate findITerm CLK] disconnect
    [$first findITerm A] disconnect
    [$first findITerm A] connect $above
    set xs {}
    set ys {}
    foreach sink $sinks {
        $sink disconnect
        $sink connect $gated
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    [$gate findITerm CLK] connect $sink_net
    set strength [regsub {^BUFx([0-9]+).*$} [[[lindex $chain end] getMaster] getName] {\1}]
    $gate swapMaster [[ord::get_db] findMaster [expr {$strength >= 8 ? "ICGx5_ASAP7_75t_R" : $strength >= 4 ? "ICGx3_ASAP7_75t_R" : "ICGx2_ASAP7_75t_R"}]]
    $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr pushed
    utl::info FLW 976 [format "cts_post: %s enable slack %.1f ps, %d buffers put ahead of it, clock pin %.1f ps before" \
                           [$gate getName] $slack [llength $chain] $before]
}
unset_case_analysis [get_ports scan_en]
utl::info FLW 977 "cts_post: $pushed clock gates put below their buffer chains"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# The chains were stitched at placement, before the tree. With the clock
# arrivals now final, each segment is ordered down the tree, so that a
# shift mostly stays on one leaf or goes from a later leaf to an earlier
# one and needs no hold delay.
source $::env(CLUSTER_FLOW)/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Clock-net slew
# ----------------------------------------------------------------------------
# After every move of the tree's cells and before the repair times it
source $::env(COMMON_FLOW)/clock_slew.tcl
repair_clock_slew {clk ring_clk} $::env(CLOCK_SLEW_LIMIT) $::env(CLOCK_SLEW_SPLIT_LIMIT)

# ----------------------------------------------------------------------------
# Late clock gates up the tree
# ----------------------------------------------------------------------------
# The slew repair's repeaters add a buffer's delay to their branch, and a
# branch of long wires gains less than the cells from SS to FF. The tree's
# extremes are therefore trimmed against the mean of the clk registers at
# SS, where the placement's wires read them closer together than the routed
# wires do (up to 30 ps after the mean and 40 ps before it in the estimate,
# 39 ps after and 53 ps before on the routed top of the same run). Each
# clock gate whose registers arrive more than 20 ps after the mean is moved
# up the tree by whole buffers, towards 5 ps after the mean, as far as its
# enable keeps 10 ps of setup slack.
estimate_parasitics -placement
set core_arrivals {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
        && ![string match u_ring_* [$inst getName]]} {
        lappend core_arrivals [rise_arrival [get_pins [$inst getName]/CLK]]
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$core_arrivals] / double([llength $core_arrivals])}]
set late_gates [dict create]
set_case_analysis 0 [get_ports scan_en]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
        || [string match u_ring_* [$inst getName]]} {
        continue
    }
    set arrival [rise_arrival [get_pins [$inst getName]/CLK]]
    if {$arrival <= $mean_arrival + 20.0} {
        continue
    }
    set gate [gate_of $inst]
    if {$gate eq "" || [$gate getGroup] ne "NULL"} {
        continue
    }
    if {![dict exists $late_gates [$gate getName]] || [dict get $late_gates [$gate getName]] < $arrival} {
        dict set late_gates [$gate getName] $arrival
    }
}
set moved 0
dict for {name arrival} $late_gates {
    set gate  [$block findInst $name]
    set slack [get_property [get_pins $name/ENA] slack_max]
    if {![string is double -strict $slack]} {
        continue
    }
    set gain [expr {min($arrival - $mean_arrival - 5.0, $slack - 10.0)}]
    if {$gain < 10.0} {
        utl::info FLW 992 [format "cts_post: %s registers up to %.1f ps after the mean, left with %.1f ps of enable slack" \
                               $name [expr {$arrival - $mean_arrival}] $slack]
        continue
    }
    lassign [move_gate_up $gate $gain 0.0] advance best
    if {$best ne ""} {
        isolate_far_load [$gate findITerm CLK] $best
        incr moved
        utl::info FLW 990 [format "cts_post: %s registers up to %.1f ps after the mean, moved %.1f ps up the tree onto %s" \
                               $name [expr {$arrival - $mean_arrival}] $advance [$best getName]]
    }
}
unset_case_analysis [get_ports scan_en]
utl::info FLW 991 "cts_post: $moved late clock gates moved up the tree"
detailed_placement
estimate_parasitics -placement

# The tree builder gives most small gates a buffer of their own below them.
# A gate whose registers still arrive more than CLUSTER_COLLAPSE_LATE ps
# after the mean, and that reaches them through one such buffer alone,
# drives them directly, sized to that buffer: the registers gain the
# buffer's delay, 15 to 20 ps at FF, and the gate's clock pin and enable
# keep their timing, which a move up the tree does not. The step starts at
# half the move's 20 ps, since it costs the enable nothing and the
# placement's wires read the latest registers closer to the mean than the
# routed wires do. Without the step, long branches along the top channel
# put registers of the configuration copy 7 ps after the end of their
# window at FF (top run P26); from 5 ps it took so many gates that setup at
# SS lost 27 ps (run P36 against P35).
set collapse_late $::env(CLUSTER_COLLAPSE_LATE)
set gate_sizes    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set late_regs     [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
        || [string match u_ring_* [$inst getName]]} {
        continue
    }
    set arrival [rise_arrival [get_pins [$inst getName]/CLK]]
    if {$arrival <= $mean_arrival + $collapse_late} {
        continue
    }
    set gate [gate_of $inst]
    if {$gate eq "" || [$gate getGroup] ne "NULL" || [string match spare_* [$gate getName]]} {
        continue
    }
    if {![dict exists $late_regs [$gate getName]] || [dict get $late_regs [$gate getName]] < $arrival} {
        dict set late_regs [$gate getName] $arrival
    }
}
set collapsed 0
dict for {name arrival} $late_regs {
    set gate  [$block findInst $name]
    set chain [chain_below $gate]
    if {[llength $chain] != 1} {
        continue
    }
    set buffer      [lindex $chain 0]
    set buffer_name [$buffer getName]
    set below       [[$buffer findITerm Y] getNet]
    set sinks       [lsearch -all -inline -not [lmap iterm [$below getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    # Registers only: a buffer that drives other buffers heads a subtree
    if {[lsearch -not -glob [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}] SDFH*] >= 0} {
        continue
    }
    set gated    [[$gate findITerm GCLK] getNet]
    set strength [regsub {^BUFx([0-9]+).*$} [[$buffer getMaster] getName] {\1}]
    foreach sink $sinks {
        $sink disconnect
        $sink connect $gated
    }
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
    set size [expr {$strength >= 8 ? 3 : $strength >= 4 ? 2 : 1}]
    if {$size > [lsearch $gate_sizes [[$gate getMaster] getName]]} {
        $gate swapMaster [[ord::get_db] findMaster [lindex $gate_sizes $size]]
    }
    incr collapsed
    utl::info FLW 994 [format "cts_post: %s registers up to %.1f ps after the mean, its buffer %s removed" \
                           $name [expr {$arrival - $mean_arrival}] $buffer_name]
}
utl::info FLW 995 "cts_post: $collapsed late clock gates drive their registers directly"
detailed_placement
estimate_parasitics -placement

# Each other gate whose registers arrive more than 30 ps before the mean
# gets the delay buffer that brings its earliest register closest to 20 ps
# before it. The SRAMs' gates are left to their own aims above.
set early_regs [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
        || [string match u_ring_* [$inst getName]]} {
        continue
    }
    set arrival [rise_arrival [get_pins [$inst getName]/CLK]]
    if {$arrival >= $mean_arrival - 30.0} {
        continue
    }
    set gate [gate_of $inst]
    if {$gate eq "" || [$gate getGroup] ne "NULL" || [string match *u_bank.u_clock_gate* [$gate getName]]
        || [string match *u_regfile.u_*_gate* [$gate getName]]} {
        continue
    }
    if {![dict exists $early_regs [$gate getName]] || [lindex [dict get $early_regs [$gate getName]] 1] > $arrival} {
        dict set early_regs [$gate getName] [list [$inst getName] $arrival]
    }
}
dict for {name earliest} $early_regs {
    lassign $earliest register arrival
    set how [trim_early_pin [get_pins $register/CLK] [$block findInst $name] [expr {$mean_arrival - 20.0}]]
    if {$how ne ""} {
        utl::info FLW 993 "cts_post: $name, its earliest register $register $how"
    }
}
detailed_placement
estimate_parasitics -placement

# Slew of the nets that the moves and delay buffers changed
repair_clock_slew {clk ring_clk} $::env(CLOCK_SLEW_LIMIT) $::env(CLOCK_SLEW_SPLIT_LIMIT)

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
