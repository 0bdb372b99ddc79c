# ============================================================================
# scan_stitch.tcl : stitch scan chains by location after placement
# ============================================================================

# SCAN_CHAINS lists one {scan_in scan_out clock} triple for each chain. The
# flops of each clock are cut into horizontal bands, one for each chain, in
# the order of the chains' scan_in pins from south to north. A chain runs
# east along the lower half of its band and back west along the upper half.
#
# A fourth element counts flops that the chain holds elsewhere, in a
# partition after its band. Bands are then cut so that every chain of the
# clock has the same length in all. A scan_out of "-" leaves the chain's
# last net in ::scan_tails for the caller to take on into the partition.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------
# The pins are placed in the floorplan, so the flow skips its own placement
# without pins. The chains need places, so one quick placement is run here.
set unplaced 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon]
}

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through clock gates and buffers to a port.
# A flop whose clock net comes straight from the port is free-running.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [expr {$depth == 0}]]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return {"" 0}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] clock free
    lassign [centre $inst] x y
    dict lappend flops $clock [list $inst $x $y $free]
}

# ----------------------------------------------------------------------------
# Chains by clock
# ----------------------------------------------------------------------------
set chains_by_clock {}
foreach chain $::env(SCAN_CHAINS) {
    lassign $chain scan_in scan_out clock elsewhere
    if {$elsewhere eq ""} {
        set elsewhere 0
    }
    set pin_box [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
    dict lappend chains_by_clock $clock [list $scan_in $scan_out [$pin_box yMin] $elsewhere]
}

proc serpentine {members reverse column} {
    set columns {}
    foreach member $members {
        dict lappend columns [expr {[lindex $member 1] / $column}] $member
    }
    set order [lsort -integer [dict keys $columns]]
    if {$reverse} {
        set order [lreverse $order]
    }
    set result {}
    set upward 1
    foreach key $order {
        set sorted [lsort -integer -index 2 [dict get $columns $key]]
        if {!$upward} {
            set sorted [lreverse $sorted]
        }
        lappend result {*}$sorted
        set upward [expr {!$upward}]
    }
    return $result
}

proc connect_to {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

# Flops behind one clock gate
# With SCAN_ORDER = gate, a chain takes the flops of each clock gate in one
# run, and the gates in a serpentine of their centres. A shift from one flop
# to the next then mostly stays below one gate, where the two clock paths
# share all but the last branch, and needs far less hold delay than a hop
# between two gates' trees.
set by_gate [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "gate"}]

proc gate_order {members column} {
    set groups {}
    foreach member $members {
        set net [[[lindex $member 0] findITerm CLK] getNet]
        dict lappend groups [$net getName] $member
    }
    set centres {}
    dict for {name group} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
        lappend centres [list $name $x $y]
    }
    set result {}
    foreach centre [serpentine $centres 0 [expr {4 * $column}]] {
        lappend result {*}[serpentine [dict get $groups [lindex $centre 0]] 0 $column]
    }
    return $result
}

# Synchronizer first stages are kept off the end of a chain
proc first_stage {inst} {
    string match *stage1* [$inst getName]
}

set column [expr {5 * $dbu}]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {clock chains} $chains_by_clock {
    if {![dict exists $flops $clock]} {
        utl::error FLW 911 "scan_stitch: no scan flops on clock $clock"
    }
    set members [lsort -integer -index 2 [dict get $flops $clock]]
    set chains  [lsort -integer -index 2 $chains]
    set count   [llength $chains]
    set total   [llength $members]

    # Band lengths: equal chains, each counting what it holds elsewhere
    set outside 0
    foreach chain $chains {
        incr outside [lindex $chain 3]
    }
    set lengths {}
    set given 0
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {($index + 1) * ($total + $outside) / $count - $index * ($total + $outside) / $count}]
        set own [expr {max(0, $share - [lindex [lindex $chains $index] 3])}]
        lappend lengths $own
        incr given $own
    }
    lset lengths end [expr {[lindex $lengths end] + $total - $given}]
    if {[lindex $lengths end] < 0} {
        utl::error FLW 913 "scan_stitch: $clock has too few flops for its chains' partitions"
    }

    set first 0
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $chains $index] scan_in scan_out
        set last  [expr {$first + [lindex $lengths $index] - 1}]
        set band  [lrange $members $first $last]
        set first [expr {$last + 1}]

        # Free-running flops are clocked ahead of the gated tree: they go
        # last, where a shift into them cannot break hold.
        set gated {}
        set early {}
        foreach member $band {
            if {[lindex $member 3]} {
                lappend early $member
            } else {
                lappend gated $member
            }
        }
        if {$by_gate} {
            # The run starts at the end of the band nearer its scan input,
            # so that the port's wire does not cross the band
            set run [gate_order $gated $column]
            if {[llength $run] > 1} {
                set pin_box [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
                set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                lassign [lrange [lindex $run 0] 1 2] head_x head_y
                lassign [lrange [lindex $run end] 1 2] tail_x tail_y
                if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)} {
                    set run [lreverse $run]
                }
            }
            set order [concat $run $early]
        } else {
            set half   [expr {[llength $gated] / 2}]
            set lower  [lrange $gated 0 [expr {$half - 1}]]
            set upper  [lrange $gated $half end]
            set order  [concat [serpentine $lower 0 $column] [serpentine $upper 1 $column] $early]
        }
        set order  [lmap member $order {lindex $member 0}]
        for {set last [expr {[llength $order] - 1}]} {$last >= 0 && [first_stage [lindex $order $last]]} {incr last -1} {}
        if {$last >= 0 && $last < [llength $order] - 1} {
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        }

        # Stitch
        set in_term [$block findBTerm $scan_in]
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $scan_in]
            $in_term connect $net
        }
        foreach inst $order {
            connect_to [$inst findITerm SI] $net
            set net [output_net $block $inst]
        }

        # The RTL ties scan_out low: the port moves to the last flop
        if {$scan_out eq "-"} {
            set ::scan_tails($scan_in) $net
            puts $report [format "%-12s %-12s %-8s %6d  %s .. %s" $scan_in "-" $clock \
                [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
            utl::info FLW 914 "scan_stitch: $scan_in into a partition, [llength $order] flops on $clock"
            continue
        }
        set out_term [$block findBTerm $scan_out]
        set old_net  [$out_term getNet]
        $out_term disconnect
        $out_term connect $net
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            if {[llength [$old_net getITerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }

        puts $report [format "%-12s %-12s %-8s %6d  %s .. %s" $scan_in $scan_out $clock \
            [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
        utl::info FLW 912 "scan_stitch: $scan_in to $scan_out, [llength $order] flops on $clock"
    }
}
close $report
