# ============================================================================
# floorplan.tcl : lane macros, pins and routing layers
# ============================================================================

# The lane flows from north to south: input beats enter the skid buffer at
# the north edge and values leave from the four banks at the south edge.
# The top's centre region lies to the east of lanes 0 and 1 and to the west
# of the mirrored lanes 2 and 3, so seg_ and drain_ pins sit toward the east.

# The flow sources this file inside a procedure: the procedures below share
# these names as globals
global block dbu die_west die_east die_south die_north track_v track_h pin_pitch
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} { expr {$value / double($::dbu)} }

set core_west  [um [$core xMin]]
set core_east  [um [$core xMax]]
set core_south [um [$core yMin]]
set core_north [um [$core yMax]]
set die_west   [um [$die xMin]]
set die_east   [um [$die xMax]]
set die_south  [um [$die yMin]]
set die_north  [um [$die yMax]]

# Logic channel in front of each macro's pin edge, with room for the hold
# buffers that every SRAM input needs
set channel 16.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

proc width_of {inst} { um [[$inst getMaster] getWidth] }
proc height_of {inst} { um [[$inst getMaster] getHeight] }

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Banks at the south edge
# Two facing pairs flush with the south edge: bank 0 (MY) faces bank 1 (R0)
# and bank 2 (MY) faces bank 3 (R0) across a channel, so each pair's address
# and data logic lies between its pin edges. Banks 1 and 2 stand back to back.
set banks [macros_of fakeram_256x64]
if {[llength $banks] != 4} {
    utl::error FLW 921 "floorplan: expected 4 banks, found [llength $banks]"
}
set bank_width [width_of [lindex $banks 0]]
set x $core_west
foreach bank $banks orient {MY R0 MY R0} gap [list $channel 0.0 $channel 0.0] {
    place $bank $x $core_south $orient
    set x [expr {$x + $bank_width + $gap}]
}
set banks_east $x

# Skid buffer at the north edge
# The two register files face each other across a channel west of the
# centre, flush with the north edge, so that the seg_ input registers lie
# between them and the pins.
set skids [macros_of fakeregfile_64x64]
if {[llength $skids] != 2} {
    utl::error FLW 922 "floorplan: expected 2 skid buffer register files, found [llength $skids]"
}
set skid_width  [width_of [lindex $skids 0]]
set skid_height [height_of [lindex $skids 0]]
set centre      [expr {($core_west + $core_east) / 2}]
set skid_east   [expr {$centre - 8.0}]
set skid_west   [expr {$skid_east - 2 * $skid_width - $channel}]
# One M4 track below the edge, since place_macro moves a macro onto tracks
set skid_south  [expr {$core_north - $skid_height - 0.048}]
place [lindex $skids 0] $skid_west $skid_south MY
place [lindex $skids 1] [expr {$skid_east - $skid_width}] $skid_south R0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# North and south pins are on M5, west pins on M4, two tracks apart.
set track_v 0.048
set track_h 0.048
set pin_pitch 0.096

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {\[([0-9]+)\]$} $name -> index
                lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
                unset -nocomplain index
            }
        }
        if {![llength $bits]} {
            utl::error FLW 923 "floorplan: no port matches $pattern"
        }
        lappend names {*}[lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    }
    return $names
}

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Pins along the north or south edge, from x eastward
proc row_of_pins {names edge x} {
    set y [expr {$edge eq "north" ? $::die_north : $::die_south}]
    foreach name $names {
        set x [on_track $x 0.012 $::track_v]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $::pin_pitch}]
    }
    return $x
}

# Pins along the west edge, from y northward
proc column_of_pins {names y} {
    foreach name $names {
        set y [on_track $y 0.012 $::track_h]
        place_pin -pin_name $name -layer M4 -location [list $::die_west $y] -force_to_die_boundary
        set y [expr {$y + $::pin_pitch}]
    }
    return $y
}

# Clock and root gate controls at the north centre
row_of_pins [ports {lane_clk_en clk rst_n}] north [expr {$centre - $pin_pitch}]

# Input beats and credit return (seg_), north edge east of the centre
set segment [ports {seg_valid seg_first seg_last seg_bytes* seg_desc* seg_data* seg_freed*}]
set segment_span [expr {[llength $segment] * $pin_pitch}]
row_of_pins $segment north [expr {$core_east - 2.0 - $segment_span}]

# Drain port (drain_), south edge east of the banks
set drain [ports {drain_grant* drain_valid drain_pad drain_data* drain_level* drain_end_grant* drain_end_valid drain_end_count*}]
set drain_span [expr {[llength $drain] * $pin_pitch}]
row_of_pins $drain south [expr {$core_east - 2.0 - $drain_span}]

# Configuration, status, busy and scan on the north edge, just west of the
# seg_ pins. Lanes 2 and 3 are mirrored, so on every lane these pins face the
# centre region and the top's wires to them stay short.
set side [ports {scan_en cfg_max_bytes* lane_busy stat_values* stat_errors*}]
for {set chain 0} {$chain < 4} {incr chain} {
    lappend side "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set side_span [expr {[llength $side] * $pin_pitch}]
row_of_pins $side north [expr {$core_east - 2.0 - $segment_span - 2.0 - $side_span}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M6 -clock M4-M6
