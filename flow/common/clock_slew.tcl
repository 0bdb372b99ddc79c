# ============================================================================
# clock_slew.tcl : clock-net slew repaired inside the tree stage
# ============================================================================

# The tree builder's leaves drive clock gates more than registers, and a
# gate's clock pin takes 1.5 to 2.2 fF against a register's 0.5 fF. On the
# layouts of lane run L5 and top run P11E, BUFx12f leaves with 20 to 28
# gates, a BUFx24 whose 22 loads lay 40 to 50 um from it on two sides, and
# the lane's SRAM gates, moved up the tree onto a trunk net 46 to 55 um from
# its buffer, gave their clock pins 60 to 69 ps at TT on the routed wires.
# On the same layouts every clock pin that the placement's wire estimate
# read at 60 ps or less at SS came at 54 ps or less at TT on the routed
# wires (a pin above 50 ps at most 1.04 times the estimate), and every
# pin over 60 ps at TT read more than 65 ps in the estimate.
#
# Each clock net whose loads the estimate gives more than the limit at SS is
# therefore repaired before the tree is fixed, and nothing here runs after
# the tree stage. The net's driver is made one size larger. Where it is
# already at the largest size, the repairs below keep every load at its
# level in the tree.
#  - A trunk net gives the gates and registers that hang on it a BUFx12f of
#    their own beside the trunk buffer and on its input net, so that the
#    trunk above keeps its wires (with that buffer at the gates' middle
#    instead, the trunk net above the lane's SRAM gates grew by about 50 um
#    and read 84 ps at SS, lane run L6).
#  - A leaf net of gates and registers is split into two nets, each with a
#    driver of that size at the middle of half of the loads, cut across the
#    longer side of their box.
# A net that these leave over the second limit (buffers only, or a clock
# gate's output) takes a repeater, which adds a level, for the loads on the
# side of its worst pin. It stands halfway between the driver and their
# middle, on the straight line or on either L-shaped route, wherever no
# macro or channel blockage covers the point, or beside the driver where the
# loads lie within 25 um of it. Nets of 100 to 280 um behind BUFx24 drivers,
# whose loads were all buffers, read 61 to 80 ps at SS and up to 74 ps at TT
# on the routed top of run P16, since wire resistance, not the driver, sets
# their slew. A net whose far loads lie across a lane on every route is left
# to the routed check with a warning, as is a net driven by a port, and
# any other net still over the second limit stops the stage.
# A net that carries buffers is routed with the tree's trunk rule (double
# width and spacing) where it had none, and so is each repeater's net.
# SRAM and lane clock pins are left to the routed check: the estimate read
# the lane's SRAM pins at 64 ps at SS, where the routed wires gave 42 ps at
# TT.

set ::clock_slew_count 0

set ::clock_slew_ladder {
    BUFx2_ASAP7_75t_SL  BUFx4_ASAP7_75t_SL
    BUFx4_ASAP7_75t_SL  BUFx8_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL  BUFx12f_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
    ICGx1_ASAP7_75t_R   ICGx2_ASAP7_75t_R
    ICGx2_ASAP7_75t_R   ICGx3_ASAP7_75t_R
    ICGx3_ASAP7_75t_R   ICGx4_ASAP7_75t_R
    ICGx4_ASAP7_75t_R   ICGx5_ASAP7_75t_R
}

# The nets of a clock network and their drivers, from the ports through
# buffers, inverters and gates
proc clock_slew_nets {ports} {
    set block [ord::get_db_block]
    set nets {}
    set seen [dict create]
    set front {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 1030 "clock_slew: no net on clock port $name"
        }
        lappend front [$bterm getNet]
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[string match ICG* $master] && $pin eq "CLK"} {
                    set out [$inst findITerm GCLK]
                } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
                    set out [$inst findITerm Y]
                } else {
                    continue
                }
                if {[$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
        set front $next
    }
    return $nets
}

# Worst slew over a net's loads, at the slowest corner
proc clock_slew_worst {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 1031 "clock_slew: [$iterm getName] not found by the timer"
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# A net's loads: {iterm x y is_buffer}
proc clock_slew_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            set buffer [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
            lappend loads [list $iterm $x $y $buffer]
        }
    }
    return $loads
}

# A new driver of the given master on the input net of a net's driver,
# taking the given loads, beside that driver or at the loads' middle
proc clock_slew_sibling {net master loads index beside} {
    set block  [ord::get_db_block]
    set driver [[$net getFirstOutput] getInst]
    set inst   [odb::dbInst_create $block $master clkbuf_slew_$index]
    set out    [odb::dbNet_create $block clknet_slew_$index]
    $out setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $out setNonDefaultRule [$net getNonDefaultRule]
    }
    [$inst findITerm A] connect [[$driver findITerm A] getNet]
    [$inst findITerm Y] connect $out
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $out
    }
    if {$beside} {
        $inst setLocation {*}[$driver getLocation]
        $inst setPlacementStatus PLACED
    } else {
        clock_slew_place $inst $loads
    }
    return $inst
}

proc clock_slew_place {inst loads} {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Repairs a net whose driver is at its largest size; returns how, or ""
proc clock_slew_split {net index} {
    set driver  [[$net getFirstOutput] getInst]
    set loads   [clock_slew_loads $net]
    set buffers [lsearch -all -inline -index 3 $loads 1]
    set others  [lsearch -all -inline -index 3 $loads 0]
    if {[llength $buffers] && [llength $others]} {
        clock_slew_sibling $net [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $others $index 1
        return "its [llength $others] gates and registers given a buffer of their own beside it"
    }
    if {[llength $buffers] || [llength $loads] < 2} {
        return ""
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -real -index $axis $loads]
    set half  [expr {[llength $loads] / 2}]
    clock_slew_sibling $net [$driver getMaster] [lrange $loads $half end] $index 0
    clock_slew_place $driver [lrange $loads 0 [expr {$half - 1}]]
    return "split in two"
}

# The tree's trunk rule, taken from the first clock net that has one
proc clock_slew_trunk_rule {nets} {
    foreach net $nets {
        if {[$net getNonDefaultRule] ne "NULL"} {
            return [$net getNonDefaultRule]
        }
    }
    return "NULL"
}

# The point nearest the middle of the way from the driver to the loads that
# no macro or channel blockage covers, or "". Legalization would otherwise
# move a repeater over a lane back beside its driver, 65 um away.
proc clock_slew_free_point {from_x from_y to_x to_y} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set dx [expr {$to_x - $from_x}]
    set dy [expr {$to_y - $from_y}]
    set length [expr {abs($dx) + abs($dy)}]
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8} {
        set along [expr {$length * $fraction}]
        set across_x [expr {abs($dx) > 0 ? min($along, abs($dx)) : 0.0}]
        set across_y [expr {abs($dy) > 0 ? min($along, abs($dy)) : 0.0}]
        set sign_x [expr {$dx < 0 ? -1 : 1}]
        set sign_y [expr {$dy < 0 ? -1 : 1}]
        set points [list \
            [list [expr {$from_x + $dx * $fraction}] [expr {$from_y + $dy * $fraction}]] \
            [list [expr {$from_x + $sign_x * $across_x}] [expr {$from_y + $sign_y * max(0.0, $along - abs($dx))}]] \
            [list [expr {$from_x + $sign_x * max(0.0, $along - abs($dy))}] [expr {$from_y + $sign_y * $across_y}]]]
        foreach point $points {
            lassign $point x y
            set x [expr {round($x)}]
            set y [expr {round($y)}]
            set covered 0
            foreach box $boxes {
                lassign $box x_min y_min x_max y_max
                if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                return [list $x $y]
            }
        }
    }
    return {}
}

# A repeater on the net for the loads on the side of its worst pin; returns how
proc clock_slew_repeat {net index rule} {
    set block  [ord::get_db_block]
    set unit   [$block getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set loads {}
    set worst_slew -1.0
    foreach load [clock_slew_loads $net] {
        set iterm [lindex $load 0]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set slew 0.0
        } else {
            set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst $load
        }
        lappend loads $load
    }
    lassign $worst - worst_x worst_y
    set side {}
    foreach load $loads {
        lassign $load - x y
        if {abs($x - $worst_x) + abs($y - $worst_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
            lappend side $load
        }
    }
    if {[llength $side] == 0} {
        set side [list $worst]
    }
    set middle_x [expr {[tcl::mathop::+ {*}[lmap load $side {lindex $load 1}]] / double([llength $side])}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap load $side {lindex $load 2}]] / double([llength $side])}]
    set reach [expr {(abs($middle_x - $driver_x) + abs($middle_y - $driver_y)) / double($unit)}]
    if {$reach < 25.0} {
        set x $driver_x
        set y $driver_y
        if {[llength $side] == [llength $loads] && [llength $loads] > 1} {
            set side [lrange [lsort -real -index 1 $loads] [expr {[llength $loads] / 2}] end]
        }
    } else {
        set point [clock_slew_free_point $driver_x $driver_y $middle_x $middle_y]
        if {$point eq ""} {
            return ""
        }
        lassign $point x y
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_slew_$index]
    set out  [odb::dbNet_create $block clknet_slew_$index]
    $out setSigType CLOCK
    if {$rule ne "NULL"} {
        $out setNonDefaultRule $rule
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    foreach load $side {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $out
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [format "%d of its %d loads given a repeater %.0f um out, their middle %.0f um out" [llength $side] \
                [llength $loads] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($unit)}] $reach]
}

proc repair_clock_slew {ports limit {split_limit ""}} {
    if {$split_limit eq ""} {
        set split_limit $limit
    }
    set resized  0
    set split    0
    set repeated 0
    set rule [clock_slew_trunk_rule [clock_slew_nets $ports]]
    set left [dict create]
    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach net [clock_slew_nets $ports] {
            set worst [clock_slew_worst $net]
            if {$worst <= $limit} {
                continue
            }
            set driver [$net getFirstOutput]
            if {[dict exists $left [$net getName]]} {
                continue
            }
            if {$driver eq "NULL"} {
                utl::warn FLW 1032 [format "clock_slew: %s %.1f ps at SS, driven by a port" [$net getName] $worst]
                dict set left [$net getName] 1
                continue
            }
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            set index  [expr {$::clock_slew_count + 1}]
            if {$rule ne "NULL" && [$net getNonDefaultRule] eq "NULL"
                && [llength [lsearch -all -index 3 [clock_slew_loads $net] 1]]} {
                $net setNonDefaultRule $rule
            }
            if {![dict exists $::clock_slew_ladder $master] && $worst <= $split_limit
                && !([string match BUF* $master] && [llength [lsearch -all -index 3 [clock_slew_loads $net] 0]])} {
                continue
            }
            if {[dict exists $::clock_slew_ladder $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $::clock_slew_ladder $master]]
                utl::info FLW 1033 [format "clock_slew: %s %.1f ps at SS, %s %s made %s" [$net getName] $worst \
                                        [$inst getName] $master [dict get $::clock_slew_ladder $master]]
                incr resized
                incr changed
            } elseif {[string match BUF* $master] && [set how [clock_slew_split $net $index]] ne ""} {
                incr split
                incr ::clock_slew_count
                utl::info FLW 1034 [format "clock_slew: %s %.1f ps at SS, %s: %s" [$net getName] $worst [$inst getName] $how]
                incr changed
            } elseif {[set how [clock_slew_repeat $net $index $rule]] ne ""} {
                incr repeated
                incr ::clock_slew_count
                utl::info FLW 1035 [format "clock_slew: %s %.1f ps at SS, %s (%s): %s" [$net getName] $worst \
                                        [$inst getName] $master $how]
                incr changed
            } else {
                utl::warn FLW 1038 [format "clock_slew: %s %.1f ps at SS, %s (%s): its far loads lie across a macro, no place for a repeater, left to the routed check" \
                                        [$net getName] $worst [$inst getName] $master]
                dict set left [$net getName] 1
            }
        }
        if {$changed == 0} {
            break
        }
        detailed_placement
    }
    estimate_parasitics -placement
    set worst 0.0
    set over {}
    foreach net [clock_slew_nets $ports] {
        set slew [clock_slew_worst $net]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $split_limit && ![dict exists $left [$net getName]]} {
            lappend over [$net getName]
        }
    }
    utl::info FLW 1036 [format "clock_slew: %d drivers made larger, %d split, %d repeaters, worst clock pin %.1f ps at SS (limits %.1f and %.1f)" \
                            $resized $split $repeated $worst $limit $split_limit]
    if {[llength $over]} {
        utl::error FLW 1037 "clock_slew: [llength $over] nets still over the limit: [lrange $over 0 9]"
    }
}
