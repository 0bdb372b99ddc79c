# ============================================================================
# eco_timing.tcl : setup or hold of a mapping on the routed 1.2 top
# ============================================================================

# The mapped nets have no extracted parasitics, so every net is estimated
# from placement before and after the mapping, and the change is added to
# the extracted slack of the same end. Setup is judged at SS, hold at FF.
set root     $::env(REVIEW_ROOT)
set base     $::env(REVIEW_BASE)
set map_file $::env(REVIEW_MAP)
set out_file $::env(REVIEW_OUT)
set corner   $::env(REVIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

if {$corner eq "SS"} {
    set side max
    set lane_lib vdec_lane_ss.lib
} else {
    set side min
    set lane_lib vdec_lane_ff.lib
}

# Kit and lane views
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
        foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] {
            read_liberty $lib
        }
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $root/build/lane/views/$lane_lib

read_db $base/6_final.odb
read_spef $base/6_final.spef

cd $root
set ::clock_tree_built 1
source constraints/vdec_cluster.func.sdc
set_propagated_clock [all_clocks]
read_spef $base/6_final.spef

# Map lines
set block [ord::get_db_block]
set lines {}
set channel [open $map_file]
while {[gets $channel line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { lappend lines $line }
}
close $channel
if {![llength $lines]} { error "map: $map_file has no lines" }

# The mapping, applied and taken back in place. Spare cells and their nets
# are dont_touch, which only holds off repair.
set applied {}
proc apply_map {} {
    global block lines applied
    set applied {}
    foreach line $lines {
        lassign $line instance_name pin_name net_name
        set instance [$block findInst $instance_name]
        if {$instance eq "NULL"} { error "map: no instance $instance_name" }
        set iterm [$instance findITerm $pin_name]
        if {$iterm eq "NULL"} { error "map: no pin $instance_name/$pin_name" }
        $instance setDoNotTouch 0
        set old [$iterm getNet]
        if {$old ne "NULL"} { $old setDoNotTouch 0 }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        lappend applied [list $iterm $old]
    }
}
proc undo_map {} {
    global applied
    foreach entry [lreverse $applied] {
        lassign $entry iterm old
        $iterm disconnect
        if {$old ne "NULL"} { $iterm connect $old }
    }
}

proc slack_of {end} {
    global side
    set paths [find_timing_paths -to [get_pins $end] -path_delay $side -group_path_count 1]
    if {![llength $paths]} { return "" }
    list [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] startpoint]]
}

# Ends: the counter's gates, the output register and all that the mapped nets reach
set ends {clockgate$_405/ENA clockgate$_406/ENA clockgate$_407/ENA clockgate$_408/ENA u_output.m_axis_tvalid$_DFFE_PP_/D}
apply_map
foreach line $lines {
    foreach path [find_timing_paths -through [get_nets [lindex $line 2]] -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        if {$end ni $ends} { lappend ends $end }
    }
}
undo_map

# Extracted and estimated slack of the 1.2 top, then the mapping estimated
read_spef $base/6_final.spef
set extracted [dict create]
foreach end $ends { dict set extracted $end [slack_of $end] }
source $platform/setRC.tcl
estimate_parasitics -placement
set estimated [dict create]
foreach end $ends { dict set estimated $end [slack_of $end] }
apply_map
estimate_parasitics -placement

# One line an end: extracted, estimated and mapped slack, and the forecast
set out [open $out_file w]
puts $out [format "%-44s %9s %9s %9s %9s  %s" "end ($corner, $side)" extracted estimated mapped forecast "worst start after the mapping"]
set worst ""
foreach end $ends {
    set now [slack_of $end]
    if {$now eq ""} continue
    lassign $now mapped start
    set before [lindex [dict get $extracted $end] 0]
    set guess [lindex [dict get $estimated $end] 0]
    if {$before eq "" || $guess eq ""} {
        set forecast $mapped
        puts $out [format "%-44s %9s %9s %9.1f %9.1f  %s" $end - - $mapped $forecast $start]
    } else {
        set forecast [expr {$before + $mapped - $guess}]
        puts $out [format "%-44s %9.1f %9.1f %9.1f %9.1f  %s" $end $before $guess $mapped $forecast $start]
    }
    if {$worst eq "" || $forecast < $worst} { set worst $forecast }
}
puts $out [format "worst forecast %.1f ps" $worst]
close $out

foreach end [lrange $ends 0 4] {
    report_checks -to [get_pins $end] -path_delay $side -fields {slew capacitance fanout} -digits 1 >> $out_file.paths
}
if {$worst < 0} { exit 1 }
