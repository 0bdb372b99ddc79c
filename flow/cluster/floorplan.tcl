# ============================================================================
# floorplan.tcl : cluster lanes, SRAMs, keep-outs, pins and layers
# ============================================================================

source $::env(CLUSTER_FLOW)/geometry.tcl

set plan  [cluster_plan]
set block [ord::get_db_block]
lassign [dict get $plan die] die_west die_south die_east die_north

proc cluster_instances {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set name [$inst getName]
            if {![regexp $pattern $name -> first second]} {
                utl::error FLW 932 "floorplan: $master instance $name does not match $pattern"
            }
            lappend found [list [expr {4 * ($first eq "" ? 0 : $first) + ($second eq "" ? 0 : $second)}] $inst]
        }
    }
    lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# Each macro is moved onto the routing tracks from the plan's place, or the
# router finds no way into its pins (the lanes' M5 and the SRAMs' M4).
proc cluster_place {inst place} {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Four in a row, lanes 2 and 3 mirrored so that every lane's seg_ and drain_
# pins face the centre.
set lanes [cluster_instances vdec_lane {lane\D*([0-3])\D*()$}]
if {[llength $lanes] != 4} {
    utl::error FLW 933 "floorplan: expected 4 lanes, found [llength $lanes]"
}
foreach lane $lanes place [dict get $plan lanes] {
    cluster_place $lane $place
}

# ----------------------------------------------------------------------------
# Tensor banks
# ----------------------------------------------------------------------------
# Bank 4g + j of group g holds value pair j of a row. They stand west to east
# in index order, MY and R0 in turn, so each pair faces one logic column.
set banks [cluster_instances fakeram_256x128 {g_group\W*([01])\W.*g_bank\W*([0-3])\W}]
if {[llength $banks] != 8} {
    utl::error FLW 934 "floorplan: expected 8 tensor banks, found [llength $banks]"
}
foreach bank $banks place [dict get $plan banks] {
    cluster_place $bank $place
}

# ----------------------------------------------------------------------------
# Descriptor queue
# ----------------------------------------------------------------------------
set queues [cluster_instances fakeregfile_128x64 {()()}]
if {[llength $queues] != 1} {
    utl::error FLW 935 "floorplan: expected 1 descriptor queue, found [llength $queues]"
}
cluster_place [lindex $queues 0] [dict get $plan queue]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The channels between lanes and east of lane 3 carry only the wires of the
# lanes' side pins and the grid. Cells there would sit in rows too short for
# a tap, so they are closed to placement.
lassign [dict get $plan lane_size] lane_width lane_height
lassign [dict get $plan core] core_west core_south core_east core_north
set places [dict get $plan lanes]
set lane_south [lindex $places 0 1]
set lane_north [expr {$lane_south + $lane_height}]
foreach {west_lane east_lane} {0 1 2 3} {
    set west [expr {[lindex $places $west_lane 0] + $lane_width}]
    set east [lindex $places $east_lane 0]
    create_blockage -region [list $west $lane_south $east $lane_north]
}
create_blockage -region [list [expr {[lindex $places 3 0] + $lane_width}] $lane_south $core_east $lane_north]

# Halos around the SRAMs leave room for the hold buffers on their inputs in
# the logic columns, which are 15 um of rows wide.
foreach inst [concat $banks $queues] {
    $inst setHalo 1080 1080 1080 1080
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The input stream enters at the north centre and the output stream leaves at
# the south centre, both on M5. The ring and every scan port are on the west
# edge on M4. Each group is spread over its span, and the placer picks the
# order within it.
lassign [dict get $plan centre] centre_west centre_east
set span_west [expr {$centre_west + 10.0}]
set span_east [expr {$centre_east - 10.0}]

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

set north_ports [ports_matching {^(clk|rst_n|s_axis_.*)$}]
set south_ports [ports_matching {^m_axis_}]
set west_ports  [ports_matching {^(ring_|scan_)}]

set placed [llength [concat $north_ports $south_ports $west_ports]]
set ports  0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    utl::error FLW 936 "floorplan: $placed of $ports signal ports have a side"
}

set_io_pin_constraint -pin_names $north_ports -region top:$span_west-$span_east
set_io_pin_constraint -pin_names $south_ports -region bottom:$span_west-$span_east
set_io_pin_constraint -pin_names $west_ports  -region left:[expr {$core_south + 2.0}]-[expr {$core_north - 2.0}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
