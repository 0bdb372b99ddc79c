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
# 10 um from the driver gets BUFx4 repeaters along the way, one for every
# 40 um. A buffer at the sink left the whole wire on its own input (88.8 ps
# at TT in top run C2), and one half way still 78.8 ps (run C3). Where the
# driver is already the largest, the far half of its sinks is moved behind
# one BUFx12f, and so it is where the driver's own slew is over 40 ps at
# SS, whatever its size, since a larger driver and repeaters do not help a
# loaded leaf enough (65.5 ps at TT behind a BUFx24 leaf in runs C4 and C5). The changed nets lose their wires, so the caller
# routes them again and repairs hold after that.

set ::clock_leaf_span 40.0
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
            set reach [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}]
            set count [expr {max(1, int(ceil($reach / $::clock_leaf_span)) - 1)}]
            set load $pin
            for {set step $count} {$step >= 1} {incr step -1} {
                set share [expr {double($step) / ($count + 1)}]
                set place [list [expr {($driver_x + $share * ($x - $driver_x)) / $micron}] \
                                [expr {($driver_y + $share * ($y - $driver_y)) / $micron}]]
                set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $load -location $place \
                                -buffer_name clock_leaf -net_name clock_leaf_net]
                [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
                set load [get_pins [get_full_name $buffer]/A]
                incr added
            }
            utl::info FLW 997 [format "clock leaves: sink %s, %.1f ps at SS, %.1f ps from the wire, %.0f um away: %d buffers along it" \
                                   [get_full_name $pin] $slew [expr {$slew - $driver_slew}] $reach $count]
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
        }
        if {[llength $sinks] >= 4 && (($bigger eq $master && [llength $far] == 0) || $driver_slew > 40.0)} {
            # The sinks left on the net, far ones now behind their repeaters
            set reaches {}
            foreach sink [clock_sinks $net] {
                lassign $sink slew pin x y
                lappend reaches [list [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}] $pin $x $y]
            }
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
            utl::info FLW 998 [format "clock leaves: %s drives %d sinks at %.1f ps, the far %d moved behind %s" \
                                   $master [llength $sinks] [lindex $sinks 0 0] $count [get_full_name $buffer]]
        }
        if {!$changed} {
            utl::info FLW 999 [format "clock leaves: net %s, %.1f ps at %s: %s is the largest, left as it is" \
                                   [$net getName] [lindex $sinks 0 0] [get_full_name [lindex $sinks 0 1]] $master]
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend leaves [$net getName]
        utl::info FLW 995 [format "clock leaves: net %s, %.1f ps at %s: %s to %s, routed again" \
                               [$net getName] [lindex $sinks 0 0] [get_full_name [lindex $sinks 0 1]] $master $bigger]
    }
    utl::info FLW 996 "clock leaves: [llength $leaves] clock nets over [format %.0f $leaf_slew] ps of slew at SS, $added buffers added"
    return [llength $leaves]
}
