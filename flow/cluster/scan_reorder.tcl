# ============================================================================
# scan_reorder.tcl : top scan segments reordered by clock leaf
# ============================================================================

# The top's segments were stitched by location before the tree existed, and
# a shift from one clock gate's flops to the next needed a hold buffer on
# about one link in three. Here the flops of each segment are put in the
# order of the clock tree, so that a shift mostly stays below one branch
# and goes from a later clock to an earlier one.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
set report_path $::env(REPORTS_DIR)/scan_chains.rpt
if {![file readable $report_path]} {
    utl::error FLW 985 "scan_reorder: cannot read $report_path"
}
set report [open $report_path]
set report_lines [split [string trimright [read $report] "\n"] "\n"]
close $report

set segments {}
foreach line $report_lines {
    if {![regexp {^(scan_in\[[0-9]+\])\s+(scan_out\[[0-9]+\]|-)\s+(\S+)\s+([0-9]+)\s} $line -> scan_in scan_out clock length]} {
        utl::error FLW 985 "scan_reorder: unparsed line in $report_path: $line"
    }
    lappend segments [list $scan_in $scan_out $clock $length]
}
if {[llength $segments] == 0} {
    utl::error FLW 985 "scan_reorder: no chain in $report_path"
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Flops from scan_in to the segment's end, and for each flop but the last
# the net that feeds the scan input after it. Buffers that the resizer put
# on a link are passed; any other cell stops the script.
proc trace_segment {block scan_in scan_out} {
    if {$scan_out eq "-"} {
        regexp {\[([0-9]+)\]} $scan_in -> index
        set gate [$block findInst scan_gate_in_$index]
        if {$gate eq "NULL"} {
            utl::error FLW 986 "scan_reorder: no scan_gate_in_$index at the end of $scan_in"
        }
        set pin  [$gate findITerm A]
        set what "scan_gate_in_$index/A"
    } else {
        set pin [$block findBTerm $scan_out]
        if {$pin eq "NULL"} {
            utl::error FLW 986 "scan_reorder: no port $scan_out"
        }
        set what $scan_out
    }

    set flops {}
    set seen  {}
    set taps  {}
    set fed   ""
    while 1 {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            utl::error FLW 986 "scan_reorder: $scan_in: $what is open"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_in} {
                return [list [lreverse $flops] $taps]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            utl::error FLW 986 "scan_reorder: $scan_in: [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
            if {[dict exists $seen $inst]} {
                utl::error FLW 986 "scan_reorder: $scan_in loops at [$inst getName]"
            }
            dict set seen $inst 1
            if {$fed ne ""} {
                dict set taps $inst $fed
            }
            lappend flops $inst
            set pin  [$inst findITerm SI]
            set what "[$inst getName]/SI"
            set fed  [$pin getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set pin  [$inst findITerm A]
            set what "[$inst getName]/A"
        } else {
            utl::error FLW 986 "scan_reorder: $scan_in passes through [$inst getName] ($master)"
        }
    }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Nets from the clock port down to a leaf, through buffers and clock gates
proc clock_path {net} {
    global clock_paths
    set name [$net getName]
    if {[info exists clock_paths($name)]} {
        return $clock_paths($name)
    }
    set path [list $name]
    set driver "NULL"
    if {[llength [$net getBTerms]] == 0} {
        set driver [scan_driver $net]
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
        } else {
            set input [$inst findITerm A]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set path [concat [clock_path [$input getNet]] $path]
        }
    }
    set clock_paths($name) $path
    return $path
}

# Leaves in the order of the tree: at each branch the subtrees go one after
# the other, latest mean arrival first. Each item is {leaf path key flops}.
proc tree_order {items depth} {
    if {[llength $items] == 1} {
        return [list [lindex $items 0 0]]
    }
    set branches {}
    foreach item $items {
        set path [lindex $item 1]
        set branch [expr {[llength $path] > $depth ? [lindex $path $depth] : ""}]
        dict lappend branches $branch $item
    }
    if {[dict size $branches] == 1 && [lindex [dict keys $branches] 0] ne ""} {
        return [tree_order $items [expr {$depth + 1}]]
    }

    set keyed {}
    dict for {branch members} $branches {
        set sum   0.0
        set count 0
        foreach member $members {
            set sum [expr {$sum + [lindex $member 2] * [lindex $member 3]}]
            incr count [lindex $member 3]
        }
        lappend keyed [list $branch [expr {$sum / $count}] $members]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 1 $keyed] {
        lassign $entry branch key members
        if {$branch eq ""} {
            foreach member [lsort -real -decreasing -index 2 $members] {
                lappend order [lindex $member 0]
            }
        } else {
            lappend order {*}[tree_order $members [expr {$depth + 1}]]
        }
    }
    return $order
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one leaf by nearest neighbour from a point
proc nearest_run {members point} {
    set order {}
    lassign $point x y
    while {[llength $members] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach member $members {
            lassign [centre $member] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $members $best]
        lappend order $inst
        lassign [centre $inst] x y
        set members [lreplace $members $best $best]
    }
    return $order
}

# Next leaf: of the leaves whose arrival lies within the tolerance of the
# next one in tree order, the one nearest to the point. With the tree order
# alone the scan wire grew by half and the top overflowed at global route
# (run P4). The tolerance is about 1% of the arrival at each corner.
set ::leaf_tolerance 0.02
proc nearest_leaf {remaining keys leaves point} {
    set limit [expr {[dict get $keys [lindex $remaining 0]] - $::leaf_tolerance}]
    lassign $point x y
    set best [lindex $remaining 0]
    set best_distance -1
    foreach leaf $remaining {
        if {[dict get $keys $leaf] < $limit} {
            continue
        }
        foreach member [dict get $leaves $leaf] {
            lassign [centre $member] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    return $best
}

# Half-perimeter of each link between flops, from the cell that drives it
proc scan_wire {order taps dbu} {
    set length 0
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
        lassign [centre [[scan_driver [dict get $taps $previous]] getInst]] x0 y0
        lassign [centre $inst] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set previous $inst
    }
    return [expr {$length / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Order and reconnect
# ----------------------------------------------------------------------------
# The first and last flops stay, so that the paths from scan_in and into
# the lane or scan_out keep their length: they are timed from the ports'
# budgets, and a first flop moved 390 um from its input buffer missed setup
# by 355 ps in the repair after the tree. The leaves are judged at SS and
# FF together: the late arrival at SS (arrival_max_rise) and the early one
# at FF (arrival_min_rise) are each divided by their mean over the segment,
# and the two ratios are added.
#
# Each link keeps the net that fed it, so that the buffers which the
# placement's repair put between a flop's functional loads and its scan
# wire stay with that flop.
set started [clock milliseconds]
set new_lines {}
set total_before 0.0
set total_after  0.0
foreach segment $segments {
    lassign $segment scan_in scan_out clock length
    lassign [trace_segment $block $scan_in $scan_out] flops taps
    if {[llength $flops] != $length} {
        utl::error FLW 986 "scan_reorder: $scan_in holds [llength $flops] flops, the report $length"
    }

    # Arrivals
    set slow_sum 0.0
    set fast_sum 0.0
    set arrivals {}
    foreach inst $flops {
        set pin  [get_pins [$inst getName]/CLK]
        set slow [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        if {![string is double -strict $slow] || ![string is double -strict $fast] || abs($slow) > 1e6 || abs($fast) > 1e6} {
            utl::error FLW 987 "scan_reorder: [$inst getName] has no clock arrival"
        }
        dict set arrivals $inst [list $slow $fast]
        set slow_sum [expr {$slow_sum + $slow}]
        set fast_sum [expr {$fast_sum + $fast}]
    }
    set slow_mean [expr {$slow_sum / [llength $flops]}]
    set fast_mean [expr {$fast_sum / [llength $flops]}]

    # Leaves of the inner flops
    set first [lindex $flops 0]
    set last  [lindex $flops end]
    set leaves {}
    foreach inst [lrange $flops 1 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set items {}
    dict for {leaf members} $leaves {
        set key 0.0
        foreach inst $members {
            lassign [dict get $arrivals $inst] slow fast
            set key [expr {$key + $slow / $slow_mean + $fast / $fast_mean}]
        }
        lappend items [list $leaf [clock_path [$block findNet $leaf]] [expr {$key / [llength $members]}] [llength $members]]
    }

    # Order
    set order [list $first]
    if {[llength $items] > 0} {
        set point [centre $first]
        set keys {}
        foreach item $items {
            dict set keys [lindex $item 0] [lindex $item 2]
        }
        set remaining [tree_order $items 0]
        while {[llength $remaining] > 0} {
            set leaf [nearest_leaf $remaining $keys $leaves $point]
            set index [lsearch -exact $remaining $leaf]
            set remaining [lreplace $remaining $index $index]
            set run [nearest_run [dict get $leaves $leaf] $point]
            lappend order {*}$run
            set point [centre [lindex $run end]]
        }
    }
    if {[llength $flops] > 1} {
        lappend order $last
    }
    set before [scan_wire $flops $taps $dbu]
    set after  [scan_wire $order $taps $dbu]
    set total_before [expr {$total_before + $before}]
    set total_after  [expr {$total_after + $after}]

    # Reconnect
    set previous $first
    foreach inst [lrange $order 1 end] {
        set net        [dict get $taps $previous]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne $net} {
            $scan_input disconnect
            $scan_input connect $net
        }
        set previous $inst
    }
    if {[lindex [trace_segment $block $scan_in $scan_out] 0] ne $order} {
        utl::error FLW 987 "scan_reorder: $scan_in does not trace in its new order"
    }

    lappend new_lines [format "%-12s %-12s %-8s %6d  %s .. %s" $scan_in $scan_out $clock \
        [llength $order] [$first getName] [$last getName]]
    utl::info FLW 989 [format "scan_reorder: %s %d flops on %d leaves, scan wire %.0f um before, %.0f um after" \
        $scan_in [llength $order] [dict size $leaves] $before $after]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_path.new w]
puts $report [join $new_lines "\n"]
close $report
file rename -force $report_path.new $report_path
utl::info FLW 989 [format "scan_reorder: %d segments, scan wire %.0f um before, %.0f um after, %.1f s" \
    [llength $segments] $total_before $total_after [expr {([clock milliseconds] - $started) / 1000.0}]]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# A link between two subtrees can run 200 um or more from a flop that also
# drives logic. Slew and load are repaired here, since the repair that
# buffered the stitched chains ran at placement. Without it, 111 ends fell
# below the setup margin and the repair after the tree resized 13,000 cells.
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
