# ============================================================================
# lane_enable_timing.tcl : slack, length and clocks of lane-enable paths
# ============================================================================

# ----------------------------------------------------------------------------
# Views and routed layout
# ----------------------------------------------------------------------------
foreach lef $::env(ENABLE_LEFS) {
    read_lef $lef
}
foreach library $::env(ENABLE_LIBS) {
    read_liberty $library
}
read_def $::env(ENABLE_DEF)
read_spef $::env(ENABLE_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the SDC's helper
# takes from the built tree only once it is told that the tree exists
set ::clock_tree_built 1
read_sdc $::env(ENABLE_SDC)
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set microns [expr {double([$block getDefUnits])}]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
foreach name $::env(ENABLE_CLOCK_PINS) {
    set pin [get_pins $name]
    puts [format "ENABLE_CLOCK %s %.2f %.2f %.2f" $name \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [get_property $pin slew_max_rise]]
}

# ----------------------------------------------------------------------------
# Enable paths
# ----------------------------------------------------------------------------
# Each path is reported for setup and for hold, with the nets of its setup
# path, their routed lengths and the placed ends. An end is a pin, or else a
# port of the design.
foreach {label from to} $::env(ENABLE_PATHS) {
    set ends  {}
    set ports {}
    foreach pattern [list $from $to] {
        set object [get_pins -quiet $pattern]
        lappend ports [expr {[llength $object] == 0}]
        if {[llength $object] == 0} {
            set object [get_ports -quiet $pattern]
        }
        if {[llength $object] != 1} {
            puts "ENABLE_MISSING $label $pattern"
            break
        }
        lappend ends $object
    }
    if {[llength $ends] != 2} {
        continue
    }
    lassign $ends source sink

    set points {}
    foreach delay {max min} {
        set found [find_timing_paths -path_delay $delay -from $source -to $sink]
        if {[llength $found] != 1} {
            puts "ENABLE_MISSING $label $delay"
            continue
        }
        set end [lindex $found 0]
        set path [get_property $end points]
        if {$delay eq "max"} {
            set points $path
        }
        puts [format "ENABLE_PATH %s %s %.2f %.2f %.2f" $label $delay [get_property $end slack] \
            [get_property [lindex $path 0] arrival] [get_property [lindex $path end] arrival]]
    }
    report_checks -path_delay min_max -from $source -to $sink -format full_clock_expanded \
        -fields {slew cap input_pins nets} -digits 2 >> $::env(ENABLE_OUT).paths.rpt

    set routed 0.0
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} {
            continue
        }
        # A port's pin names no net, so its net is found by the port's name
        set wire [get_property $pin net]
        if {$wire in {"" NULL}} {
            set wire [get_nets [get_full_name $pin]]
        }
        set name [string map {\\ ""} [get_full_name $wire]]
        set net  [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            puts "ENABLE_UNROUTED $label $name"
            continue
        }
        set length [expr {[[$net getWire] getLength] / $microns}]
        set routed [expr {$routed + $length}]
        puts [format "ENABLE_NET %s %s %.2f" $label $name $length]
    }

    set places {}
    foreach object [list $source $sink] port $ports {
        set name [string map {\\ ""} [get_full_name $object]]
        if {$port} {
            set shape [[$block findBTerm $name] getBBox]
        } else {
            set shape [[$block findITerm $name] getBBox]
        }
        lappend places [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $microns}] \
                       [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $microns}]
    }
    puts [format "ENABLE_ENDS %s %.2f %.2f %.2f %.2f %.2f" $label {*}$places $routed]
}
puts "ENABLE DONE"
