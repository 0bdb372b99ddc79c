# ============================================================================
# clock_arrivals.tcl : clock arrival at every clock sink, one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and routed level
# ----------------------------------------------------------------------------
source $::env(ARRIVAL_PLATFORM)/liberty_suppressions.tcl
foreach library $::env(ARRIVAL_LIBS) {
    read_liberty $library
}
read_db $::env(ARRIVAL_DATABASE)
read_spef $::env(ARRIVAL_PARASITICS)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Read as the flow's final reports read them, with the tree propagated
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# The SDC's set_load times the ports wrongly until the SPEF is read again
read_spef $::env(ARRIVAL_PARASITICS)

# ----------------------------------------------------------------------------
# Clock pins and kinds of cell
# ----------------------------------------------------------------------------
set clock_pins [dict create]

proc clock_pins_of {cell} {
    set name [get_property $cell name]
    if {![dict exists $::clock_pins $name]} {
        dict set ::clock_pins $name [lmap pin [get_lib_pins -of_objects $cell] {
            expr {[get_property $pin direction] eq "input" && [get_property $pin is_clock]
                  ? [get_property $pin name] : [continue]}
        }]
    }
    return [dict get $::clock_pins $name]
}

proc kind_of {cell} {
    set name [get_property $cell name]
    if {$name in $::env(ARRIVAL_LANE_CELLS)} {
        return lane
    }
    if {$name in $::env(ARRIVAL_MACRO_CELLS)} {
        return macro
    }
    if {[get_property $cell is_clock_gate]} {
        return gate
    }
    return register
}

# Clock gate ahead of a pin, through buffers and inverters
proc gate_ahead {pin} {
    set net [get_nets -quiet -of_objects $pin]
    while {$net ni {"" NULL}} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} {
            break
        }
        set instance [get_cells -of_objects [lindex $drivers 0]]
        set cell [get_property $instance liberty_cell]
        if {[get_property $cell is_clock_gate]} {
            return "[get_full_name $instance] [get_property $cell name]"
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            break
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction==input"]]
    }
    return "- -"
}

# ----------------------------------------------------------------------------
# Arrival of each clock's rising edge
# ----------------------------------------------------------------------------
# The timer's report gives early and late arrivals for each clock edge; a
# rise at the pin from the clock's falling edge means an inverted clock.
proc report_sink {pin kind cell} {
    set name [get_full_name $pin]
    with_output_to_variable text {
        report_arrival -digits 3 $pin
    }
    set found 0
    foreach line [split $text "\n"] {
        if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
                  -> clock edge early late]} {
            continue
        }
        if {$early eq "---"} {
            continue
        }
        incr found
        if {$edge eq "v"} {
            puts "ARRIVAL_INVERTED $name $kind $cell $clock"
            continue
        }
        puts [format "ARRIVAL_SINK %s %s %s %s %s %s %.3f %.3f" $name $kind $cell $clock $early $late \
                  [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
    }
    if {!$found} {
        set net [get_nets -quiet -of_objects $pin]
        puts "ARRIVAL_NONE $name $kind $cell [expr {$net in {"" NULL} ? "-" : [get_full_name $net]}]"
    }
}

# ----------------------------------------------------------------------------
# Every clock pin of every cell
# ----------------------------------------------------------------------------
# Fillers, decaps and taps have no timing view and are passed over; any other
# cell without one is reported
set sinks 0
foreach instance [get_cells *] {
    set cell [get_property $instance liberty_cell]
    if {$cell in {"" NULL}} {
        set master [[ord::get_db] findMaster [get_property $instance ref_name]]
        if {$master eq "NULL" || [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            puts "ARRIVAL_NO_CELL [get_full_name $instance] [get_property $instance ref_name]"
        }
        continue
    }
    set names [clock_pins_of $cell]
    if {![llength $names]} {
        continue
    }
    set kind [kind_of $cell]
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin lib_pin_name] ni $names} {
            continue
        }
        incr sinks
        report_sink $pin $kind [get_property $cell name]
        if {$kind eq "macro"} {
            puts "ARRIVAL_SRAM [get_full_name $pin] [gate_ahead $pin]"
        }
    }
}
puts "ARRIVAL_COUNT $sinks"
puts "ARRIVAL DONE"
