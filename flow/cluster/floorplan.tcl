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

# The south band under each back-to-back pair of banks has no logic column
# above it, and the wires between the columns and to the m_axis pins pass
# through it under the banks. Where the placer filled it to 44 and 52% of
# its rows, 1,932 nets crossed 14 um of it under banks 1 and 2 and global
# routing failed on the overflow (run P13); run P11 had 38 and 42% and
# routed. Placement there is held to 35%.
lassign [dict get $plan bank_size] bank_width bank_height
lassign [dict get $plan south_band] band_south band_north
foreach first {1 3 5} {
    set west [lindex [dict get $plan banks] $first 0]
    set east [expr {[lindex [dict get $plan banks] [expr {$first + 1}] 0] + $bank_width}]
    create_blockage -region [list $west $band_south $east $band_north] -max_density 35
}

# Halos around the SRAMs leave room for the hold buffers on their inputs in
# the logic columns, which are 15 um of rows wide.
foreach inst [concat $banks $queues] {
    $inst setHalo 1080 1080 1080 1080
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The abstract is that of release 1.1: each signal pin is placed on the
# layer, with the shape and at the place that it had there, as the committed
# pins-and-outline DEF of that layout gives them (CLUSTER_PINS_DEF). Every
# signal port must be found there once and every pin there must be a port.
# The input stream enters at the north centre, the output stream leaves at
# the south centre, both on M5, and the ring and every scan port are on the
# west edge on M4. The pins are fixed, since the flow's pin placer runs
# again at global placement and moves any pin that is only placed.
proc frozen_pins {path} {
    set pins [dict create]
    set in_pins 0
    set name ""
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {[regexp {^PINS } $line]} {
            set in_pins 1
            continue
        }
        if {!$in_pins} {
            continue
        }
        if {$line eq "END PINS"} {
            break
        }
        if {[regexp {^- (\S+) \+ NET \S+ .*\+ USE (\S+)} $line -> pin use]} {
            set name [expr {$use eq "SIGNAL" ? $pin : ""}]
            set layer ""
        } elseif {$name eq ""} {
            continue
        } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x1 y1 x2 y2]} {
            set shape [list $x1 $y1 $x2 $y2]
        } elseif {[regexp {^\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} $line -> x y]} {
            if {$layer eq "" || [dict exists $pins $name]} {
                utl::error FLW 937 "floorplan: pin $name is not one placed shape in $path"
            }
            dict set pins $name [list $layer {*}[lmap offset $shape axis {x y x y} {expr {$offset + [set $axis]}}]]
            set name ""
        } elseif {$line ne "+ PORT"} {
            utl::error FLW 938 "floorplan: line not read in $path: $line"
        }
    }
    close $handle
    return $pins
}

set pins  [frozen_pins $::env(CLUSTER_PINS_DEF)]
set tech  [ord::get_db_tech]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        utl::error FLW 936 "floorplan: port $name has no pin in $::env(CLUSTER_PINS_DEF)"
    }
    lassign [dict get $pins $name] layer x1 y1 x2 y2
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
}
if {$ports != [dict size $pins]} {
    utl::error FLW 939 "floorplan: $ports signal ports against [dict size $pins] pins in $::env(CLUSTER_PINS_DEF)"
}
utl::info FLW 940 "floorplan: $ports pins placed as in $::env(CLUSTER_PINS_DEF)"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
if {$::env(CLUSTER_STALL_REGION)} {
    source $::env(CLUSTER_FLOW)/stall_region.tcl
}
