# ============================================================================
# clock_pin_slew.tcl : slew at every clock pin of a routed level
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and routed level
# ----------------------------------------------------------------------------
source $::env(SLEW_PLATFORM)/liberty_suppressions.tcl
foreach library $::env(SLEW_LIBS) {
    read_liberty $library
}
read_db $::env(SLEW_DATABASE)
read_spef $::env(SLEW_PARASITICS)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Read as the flow's final reports read them. Ideal clocks would give every
# clock pin the clock's own transition, so the tree is propagated.
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# The SDC's set_load times the ports wrongly until the SPEF is read again
read_spef $::env(SLEW_PARASITICS)

# ----------------------------------------------------------------------------
# Kinds of pin
# ----------------------------------------------------------------------------
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}

proc kind_of {pin cell} {
    set name [get_property $cell name]
    if {$name in $::env(SLEW_LANE_CELLS)} {
        return lane
    }
    if {$name in $::env(SLEW_MACRO_CELLS)} {
        return macro
    }
    if {[get_property $cell is_clock_gate]} {
        return gate
    }
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    if {[dict exists $::register_pins [get_full_name $pin]]} {
        return register
    }
    return other
}

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_property $clock name}]
}

proc slews {pin} {
    return [format "%.2f %.2f" [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

# ----------------------------------------------------------------------------
# Trace from each clock source
# ----------------------------------------------------------------------------
# Every input pin on a net of the clock is reported. The trace goes on
# through any cell whose output the timer holds in the same clock's network,
# which takes it through buffers, inverters and clock gates and stops it at
# registers, macros and lanes.
set reached [dict create]
foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    set sources [get_property $clock sources]
    puts "SLEW_CLOCK $clock_name [llength $sources]"
    set drivers $sources
    while {[llength $drivers]} {
        set next {}
        foreach driver $drivers {
            set driver_name [get_full_name $driver]
            if {[get_property $driver is_port]} {
                set driver_cell port
            } else {
                set driver_cell [get_property [get_property [get_cells -of_objects $driver] liberty_cell] name]
            }
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq ""} {
                puts "SLEW_OPEN $clock_name $driver_name"
                continue
            }
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set pin_name [get_full_name $pin]
                if {[dict exists $reached "$clock_name $pin_name"]} {
                    continue
                }
                dict set reached "$clock_name $pin_name" 1
                set instance [get_cells -of_objects $pin]
                set cell [get_property $instance liberty_cell]
                if {$cell eq ""} {
                    puts "SLEW_NO_CELL $clock_name $pin_name [get_property $instance ref_name]"
                    continue
                }
                puts "SLEW_PIN $clock_name [kind_of $pin $cell] $pin_name [get_property $cell name]\
                      [slews $pin] $driver_name $driver_cell"
                foreach output [get_pins -quiet -of_objects $instance -filter "direction==output"] {
                    if {$clock_name in [clock_names $output]} {
                        lappend next $output
                    }
                }
            }
        }
        set drivers $next
    }
}

# ----------------------------------------------------------------------------
# Cross-checks against the timer's own view
# ----------------------------------------------------------------------------
# Every input pin that the timer puts in a clock network must have been
# traced. A clock pin of a cell that no clock reaches is listed apart.
set traced [dict create]
dict for {key value} $reached {
    dict set traced [lindex $key 1] 1
}
set network 0
foreach pin [get_pins -hierarchical -quiet *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set name [get_full_name $pin]
    set clocks [clock_names $pin]
    if {[llength $clocks]} {
        incr network
        if {![dict exists $traced $name]} {
            puts "SLEW_MISSED $name [join $clocks ,]"
        }
    } elseif {[get_property $pin is_clock]} {
        puts "SLEW_UNCLOCKED $name"
    }
}
puts "SLEW_COUNT network_input_pins $network"
puts "SLEW DONE"
