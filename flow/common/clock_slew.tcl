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
# already at the largest size, a leaf net (no buffer among its loads) is
# split into two nets, each with a driver of that size at the middle of half
# of the loads, cut across the longer side of their box. A trunk net gives
# the gates and registers that hang on it a BUFx12f of their own beside the
# trunk buffer and on its input net, so that they keep their level in the
# tree and the trunk above keeps its wires; with that buffer at the gates'
# middle instead, the trunk net above the lane's SRAM gates grew by about
# 50 um and read 84 ps at SS (lane run L6, first attempt). SRAM and lane
# clock pins are left to the routed check: the estimate read the lane's
# SRAM pins at 64 ps at SS, where the routed wires gave 42 ps at TT.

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

proc repair_clock_slew {ports limit} {
    set resized 0
    set split   0
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach net [clock_slew_nets $ports] {
            set worst [clock_slew_worst $net]
            if {$worst <= $limit} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                utl::warn FLW 1032 [format "clock_slew: %s %.1f ps at SS, driven by a port" [$net getName] $worst]
                continue
            }
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $::clock_slew_ladder $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $::clock_slew_ladder $master]]
                utl::info FLW 1033 [format "clock_slew: %s %.1f ps at SS, %s %s made %s" [$net getName] $worst \
                                        [$inst getName] $master [dict get $::clock_slew_ladder $master]]
                incr resized
                incr changed
            } elseif {[string match BUF* $master] && [set how [clock_slew_split $net [expr {$split + 1}]]] ne ""} {
                incr split
                utl::info FLW 1034 [format "clock_slew: %s %.1f ps at SS, %s: %s" [$net getName] $worst [$inst getName] $how]
                incr changed
            } else {
                utl::warn FLW 1035 [format "clock_slew: %s %.1f ps at SS, its driver %s (%s) not repaired" \
                                        [$net getName] $worst [$inst getName] $master]
            }
        }
        if {$changed == 0} {
            break
        }
        detailed_placement
    }
    estimate_parasitics -placement
    set worst 0.0
    foreach net [clock_slew_nets $ports] {
        set worst [expr {max($worst, [clock_slew_worst $net])}]
    }
    utl::info FLW 1036 [format "clock_slew: %d drivers made larger, %d split, worst clock pin %.1f ps at SS (limit %.1f)" \
                            $resized $split $worst $limit]
}
