# ============================================================================
# clock_skew.tcl : clock arrivals and clock gates moved up the tree
# ============================================================================

proc rise_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc mean_arrival_of {pattern} {
    set arrivals {}
    set unclocked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]
            || ![string match $pattern $name]} {
            continue
        }
        set arrival [rise_arrival [get_pins $name/CLK]]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked $name
            continue
        }
        lappend arrivals $arrival
    }
    if {[llength $unclocked] || [llength $arrivals] == 0} {
        utl::error FLW 1017 "clock_skew: [llength $arrivals] registers $pattern clocked, [llength $unclocked] not [lrange $unclocked 0 4]"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Moves a clock gate's clock pin up the tree, one buffer at a time, while
# the time gained stays within late + allowance, and returns the time gained
# and the new net. Buffers that the move leaves without a load are removed,
# since they would load the tree and draw power for nothing.
proc move_gate_up {gate late allowance} {
    move_pin_up [$gate findITerm CLK] $late $allowance
}

# The same for any clock input pin, a buffer's among them
proc move_pin_up {iterm late allowance} {
    set at      [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    set best    ""
    set advance 0.0
    set up      [$iterm getNet]
    for {set level 1} {$level <= 4} {incr level} {
        set driver [$up getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set gain  [expr {$at - [rise_arrival [get_pins [[$driver getInst] getName]/A]]}]
        if {$gain > $late + $allowance} {
            break
        }
        set best    [$input getNet]
        set advance $gain
        set up      $best
    }
    if {$best ne ""} {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $best
        remove_unloaded_buffers $old
    }
    return [list $advance $best]
}

proc remove_unloaded_buffers {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set inst [$driver getInst]
        set up   [[$inst findITerm A] getNet]
        utl::info FLW 1013 "clock_skew: [$inst getName] left without a load, removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $up
    }
}

# The clock gate that drives a register, through buffers
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            return $cell
        }
        if {![string match BUF* $master]} {
            break
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}
