# ============================================================================
# clock_tree_diff.tcl : clock network of one database, cell by cell
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------
# The libraries only tell buffers, inverters and clock gates apart. No
# constraints or parasitics are read.
source $::env(TREE_PLATFORM)/liberty_suppressions.tcl
foreach library $::env(TREE_LIBS) {
    read_liberty $library
}
read_db $::env(TREE_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Role of each master
# ----------------------------------------------------------------------------
# Buffers and inverters pass the clock on from their input, and clock gates
# from their clock pin alone. Every other master ends the trace.
set roles [dict create]

proc role_of {master} {
    set name [$master getName]
    if {[dict exists $::roles $name]} {
        return [dict get $::roles $name]
    }
    set role [list sink [string tolower [$master getType]] ""]
    set cell [get_lib_cells -quiet $name]
    if {$name in $::env(TREE_LANE_CELLS)} {
        set role {sink lane ""}
    } elseif {$name in $::env(TREE_MACRO_CELLS)} {
        set role {sink macro ""}
    } elseif {$cell ni {"" NULL}} {
        set cell [lindex $cell 0]
        if {[get_property $cell is_clock_gate]} {
            set clock_pins [lmap pin [get_lib_pins -of_objects $cell] {
                expr {[get_property $pin direction] eq "input" && [get_property $pin is_clock]
                      ? [get_property $pin name] : [continue]}
            }]
            set role [list gate gate $clock_pins]
        } elseif {[get_property $cell is_buffer]} {
            set role {pass buffer ""}
        } elseif {[get_property $cell is_inverter]} {
            set role {pass inverter ""}
        } elseif {[llength [lmap pin [get_lib_pins -of_objects $cell] {
                      expr {[get_property $pin is_register_clock] ? 1 : [continue]}}]]} {
            set role {sink register ""}
        } else {
            set role {sink other ""}
        }
    }
    dict set ::roles $name $role
    return $role
}

proc output_of {instance} {
    foreach iterm [$instance getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            return $iterm
        }
    }
    return ""
}

proc location_of {instance} {
    lassign [$instance getLocation] x y
    return [format "%.3f %.3f" [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
}

# Every input and output port on a net is a load of its driver
proc loads_of {net driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
            puts "TREE_LOAD $driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            puts "TREE_LOAD $driver port:[$port getName]"
        }
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Trace from each clock port
# ----------------------------------------------------------------------------
# Each net is entered once, from the port or from the clock cell that drives
# it
set visited [dict create]
foreach clock $::env(TREE_CLOCKS) {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "TREE_NO_PORT $clock"
        continue
    }
    set sinks [dict create]
    set cells 0
    set queue [list [list [$port getNet] port:$clock]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net driver
        set queue [lrange $queue 1 end]
        foreach iterm [loads_of $net $driver] {
            set instance [$iterm getInst]
            set name [$instance getName]
            set pin [[$iterm getMTerm] getName]
            lassign [role_of [$instance getMaster]] action kind clock_pins
            if {$action eq "gate" && $pin ni $clock_pins} {
                set action sink
                set kind gate_enable
            }
            if {$action eq "sink"} {
                dict incr sinks $kind
                continue
            }
            if {[dict exists $visited $name]} {
                puts "TREE_LOOP $clock $name"
                continue
            }
            dict set visited $name 1
            incr cells
            set output [output_of $instance]
            set output_net [expr {$output eq "" ? "NULL" : [$output getNet]}]
            set loads 0
            if {$output_net ne "NULL"} {
                lappend queue [list $output_net $name]
                set loads [llength [lmap load [$output_net getITerms] {
                    expr {[$load getIoType] eq "INPUT" ? 1 : [continue]}
                }]]
                incr loads [llength [lmap load [$output_net getBTerms] {
                    expr {[$load getIoType] eq "OUTPUT" ? 1 : [continue]}
                }]]
            }
            puts "TREE_CELL $clock $name [[$instance getMaster] getName] $kind [location_of $instance]\
                  [$instance getOrient] $driver $pin $loads"
        }
    }
    dict for {kind count} $sinks {
        puts "TREE_SINKS $clock $kind $count"
    }
    puts "TREE_CELLS $clock $cells"
}
puts "TREE DONE"
