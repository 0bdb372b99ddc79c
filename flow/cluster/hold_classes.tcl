# ============================================================================
# hold_classes.tcl : a level's hold buffers by the class of path they serve
# ============================================================================
# For each hold buffer of the routed lane or top, the worst hold path through it at
# one corner: its startpoint and endpoint classes, the launch and capture
# clock arrivals, the slack, and the delay of the hold buffers on it. Written
# as one line a buffer for hold_classes.py to sum up.

set corner $::env(HOLD_CORNER)
foreach library $::env(HOLD_LIBS) {
    read_liberty $library
}
read_db $::env(HOLD_DB)

# Extracted wires where the stage has them, else the placement's estimate
proc parasitics {} {
    if {$::env(HOLD_SPEF) ne ""} {
        read_spef $::env(HOLD_SPEF)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
}
parasitics

set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
parasitics

# Class of a path's end
proc end_class {pin} {
    if {[get_property $pin is_port]} {
        return [expr {[get_property $pin direction] eq "input" ? "input_port" : "output_port"}]
    }
    set inst   [get_property $pin instance]
    set master [get_property [get_property $inst liberty_cell] name]
    set name   [get_property $pin lib_pin_name]
    switch -glob -- $master {
        fakeram_256x128     { return "tensor_bank" }
        fakeregfile_128x64  { return "desc_queue" }
        fakeram_256x64      { return "lane_sram" }
        fakeregfile_64x64   { return "lane_regfile" }
        vdec_lane    { return "lane_pin" }
        ICG*         { return "clock_gate" }
        SDF* - DFF* - DHL* - DLL* {
            if {$name eq "SI"} { return "scan_in" }
            if {$name eq "SE"} { return "scan_enable" }
            return "register"
        }
    }
    return "other:$master"
}

set out [open $::env(HOLD_OUT) w]
puts $out "# corner buffer cell slack start_class end_class launch capture hold_delay startpoint endpoint"
set count 0
foreach inst [get_cells hold*] {
    set name [get_full_name $inst]
    set pin  [get_pins $name/A]
    set ends [find_timing_paths -through $pin -path_delay min]
    set cell [get_property [get_property $inst liberty_cell] name]
    if {[llength $ends] == 0} {
        puts $out "$corner $name $cell none - - - - - - -"
        continue
    }
    set end    [lindex $ends 0]
    set points [get_property $end points]
    set first  [get_property [lindex $points 0] pin]
    set launch [get_property [lindex $points 0] arrival]
    set delay  0.0
    set before ""
    foreach point $points {
        set p [get_property $point pin]
        set at [get_property $point arrival]
        if {$before ne "" && [string match "hold*/Y" [get_full_name $p]]} {
            set delay [expr {$delay + $at - $before}]
        }
        set before $at
    }
    set last [get_property $end endpoint]
    set capture [expr {[$end target_clk_delay] * 1e12}]
    puts $out [format "%s %s %s %.1f %s %s %.1f %.1f %.1f %s %s" $corner $name $cell \
        [expr {[get_property $end slack]}] [end_class $first] [end_class $last] \
        $launch $capture $delay [get_full_name $first] [get_full_name $last]]
    incr count
}
close $out

# Clock arrivals at the registers and the clock buffers, for the record
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_property $pin instance]
    set cell [get_property $inst liberty_cell]
    if {$cell eq "" || ![string match "*DFF*" [get_property $cell name]] && ![string match "SDF*" [get_property $cell name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
    }
    lappend arrivals $arrival
}
if {[llength $arrivals] == 0} {
    utl::error FLW 981 "hold_classes: no register clock arrival"
}
set sorted [lsort -real $arrivals]
set sum 0.0
foreach value $arrivals { set sum [expr {$sum + $value}] }
puts [format "HOLD clock %d registers, mean %.1f, min %.1f, max %.1f" [llength $arrivals] \
    [expr {$sum / [llength $arrivals]}] [lindex $sorted 0] [lindex $sorted end]]
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
            && ![string match ICG* [[$inst getMaster] getName]]} {
            incr buffers
            break
        }
    }
}
puts "HOLD clock buffers $buffers"
puts "HOLD buffers $count"
puts "HOLD DONE"
