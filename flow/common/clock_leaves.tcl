# ============================================================================
# clock_leaves.tcl : stronger drivers for slow clock nets
# ============================================================================

# A clock net in the crowded bands can be routed round them, and a leaf
# buffer can carry more loads than its size serves. In run E1 of release 1.2
# a drain leaf of six flops took 30 fF of wire behind a BUFx4, and its flops
# saw 97 to 140 ps at SS. Every clock pin of both trees, clock gates and the
# tree's own buffers included, must stay at 60 ps at TT, about 70 ps at SS.
#
# Each clock net with any sink above the given slew at SS gets a driver two
# sizes up, within the tree's SLVT buffers or the clock gates of its kind.
# A sink that the wire alone slows by more than 25 ps and that lies over
# 10 um from the driver gets a BUFx4 of its own next to it, so that the long
# wire ends on a buffer. Where the driver is already the largest, the far
# half of its sinks is moved behind one BUFx12f. The changed nets lose their
# wires, so the caller routes them again and repairs hold after that.

set ::clock_sizes {
    BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}

# Clock sinks of a net, as {slew pin x y}, slowest first. Spare cells' pins
# are tied and carry no clock.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list [get_property $pin slew_max] $pin $x $y]
    }
    return [lsort -real -decreasing -index 0 $sinks]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc repair_clock_leaves {leaf_slew} {
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set leaves {}
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks [clock_sinks $net]
        if {![llength $sinks] || [lindex $sinks 0 0] <= $leaf_slew} {
            continue
        }
        set output [clock_driver $net]
        if {$output eq "NULL"} {
            continue
        }
        set driver [$output getInst]
        set driver_slew [get_property [get_pins [$driver getName]/[[$output getMTerm] getName]] slew_max]
        lassign [$output getAvgXY] found driver_x driver_y
        if {!$found} {
            lassign [$driver getLocation] driver_x driver_y
        }

        # Far sinks first, while the net still has its old driver
        set far {}
        set reaches {}
        foreach sink $sinks {
            lassign $sink slew pin x y
            set reach [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}]
            lappend reaches [list $reach $pin $x $y]
            if {$slew > $leaf_slew && $slew - $driver_slew > 25.0 && $reach > 10.0} {
                lappend far $sink
            }
        }
        foreach sink $far {
            lassign $sink slew pin x y
            set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pin \
                            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                            -buffer_name clock_leaf -net_name clock_leaf_net]
            [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
            incr added
            utl::info FLW 987 [format "clock leaves: sink %s, %.1f ps at SS, %.1f ps from the wire: own buffer %s" \
                                   [get_full_name $pin] $slew [expr {$slew - $driver_slew}] [get_full_name $buffer]]
        }

        # A stronger driver, or a split where there is none
        set master [[$driver getMaster] getName]
        set size [lsearch -exact $::clock_sizes $master]
        if {$size >= 0} {
            set bigger [lindex $::clock_sizes [expr {min($size + 2, [llength $::clock_sizes] - 1)}]]
        } elseif {[regexp {^ICGx([0-9]+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
            set bigger $master
            foreach step {2 3 4 5 6 8} {
                if {$step > $drive && [get_lib_cells -quiet ICGx${step}_ASAP7_75t_$vt] ne ""} {
                    set bigger ICGx${step}_ASAP7_75t_$vt
                    break
                }
            }
        } else {
            set bigger $master
        }
        set changed [llength $far]
        if {$bigger ne $master} {
            replace_cell [get_cells [$driver getName]] [get_lib_cells $bigger]
            incr changed
        } elseif {[llength $far] == 0 && [llength $sinks] >= 4} {
            set reaches [lsort -real -decreasing -index 0 $reaches]
            set half [lrange $reaches 0 [expr {[llength $reaches] / 2 - 1}]]
            set x 0
            set y 0
            foreach sink $half {
                set x [expr {$x + [lindex $sink 2]}]
                set y [expr {$y + [lindex $sink 3]}]
            }
            set count [llength $half]
            set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [lmap sink $half {lindex $sink 1}] \
                            -location [list [expr {$x / $count / double($micron)}] [expr {$y / $count / double($micron)}]] \
                            -buffer_name clock_split -net_name clock_split_net]
            [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
            incr added
            incr changed
            utl::info FLW 988 [format "clock leaves: %s drives %d sinks at %.1f ps, the far %d moved behind %s" \
                                   $master [llength $sinks] [lindex $sinks 0 0] $count [get_full_name $buffer]]
        }
        if {!$changed} {
            utl::info FLW 989 [format "clock leaves: net %s, %.1f ps at %s: %s is the largest, left as it is" \
                                   [$net getName] [lindex $sinks 0 0] [get_full_name [lindex $sinks 0 1]] $master]
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend leaves [$net getName]
        utl::info FLW 985 [format "clock leaves: net %s, %.1f ps at %s: %s to %s, routed again" \
                               [$net getName] [lindex $sinks 0 0] [get_full_name [lindex $sinks 0 1]] $master $bigger]
    }
    utl::info FLW 986 "clock leaves: [llength $leaves] clock nets over [format %.0f $leaf_slew] ps of slew at SS, $added buffers added"
    return [llength $leaves]
}
