# ============================================================================
# geometry.tcl : cluster outline, regions and bump sites
# ============================================================================

# Every place is worked out from the lane's and the SRAMs' LEF sizes, so the
# outline follows the lane when its floorplan changes.

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# All in microns. The site is 0.054 wide and a row 0.27 high.
array set ::cluster {
    site            0.054
    row             0.27
    margin          1.08
    strip           20.0
    band            15.12
    channel         6.048
    east            6.048
    lane_gap        2.16
    back_to_back    1.08
    column          17.28
    halo            1.08
    queue_gap       2.16
    bump_pitch      50.0
    pad             16.0
}

proc cluster_snap {value pitch} {
    format %.3f [expr {round($value / $pitch) * $pitch}]
}

proc cluster_master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 931 "geometry: no LEF master $name"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Outline and places
# ----------------------------------------------------------------------------
# Returns a dict of the die, the core and the lower-left corner of every
# lane, bank and the descriptor queue, west to east.
proc cluster_plan {} {
    upvar #0 cluster size
    lassign [cluster_master_size vdec_lane] lane_width lane_height
    lassign [cluster_master_size fakeram_256x128] bank_width bank_height
    lassign [cluster_master_size fakeregfile_128x64] queue_width queue_height

    set site $size(site)
    set row  $size(row)

    # Rows
    # Lanes and banks stand on the first row above the south band, so that
    # both bands are whole rows.
    set lane_y [expr {$size(margin) + $size(band)}]
    set die_height [format %.3f [expr {$lane_y + $lane_height + $size(band) + $size(margin)}]]

    # Lanes 0 and 1
    set lane0_x [cluster_snap $size(strip) $site]
    set lane1_x [cluster_snap [expr {$lane0_x + $lane_width + $size(channel)}] $site]

    # Centre
    # Eight banks in facing pairs (MY then R0), each pair around a logic
    # column, pairs back to back.
    set x [cluster_snap [expr {$lane1_x + $lane_width + $size(lane_gap)}] $site]
    set banks {}
    for {set bank 0} {$bank < 8} {incr bank} {
        set orient [expr {$bank % 2 ? "R0" : "MY"}]
        lappend banks [list $x $lane_y $orient]
        set step [expr {$bank % 2 ? $size(back_to_back) : $size(column)}]
        set x [cluster_snap [expr {$x + $bank_width + $step}] $site]
    }
    set last_bank_east [expr {[lindex $banks end 0] + $bank_width}]

    # Lanes 2 and 3
    set lane2_x [cluster_snap [expr {$last_bank_east + $size(lane_gap)}] $site]
    set lane3_x [cluster_snap [expr {$lane2_x + $lane_width + $size(channel)}] $site]
    set die_width [cluster_snap [expr {$lane3_x + $lane_width + $size(east)}] $site]

    # Descriptor queue
    # North of the banks in the middle of the centre, pins facing west.
    set centre_west [expr {$lane1_x + $lane_width}]
    set centre_east $lane2_x
    set middle [expr {($centre_west + $centre_east) / 2}]
    set queue_x [cluster_snap [expr {$middle - $queue_width / 2}] $site]
    set queue_y [expr {$lane_y + $bank_height + $size(queue_gap)}]
    set queue_y [expr {$size(margin) + [cluster_snap [expr {$queue_y - $size(margin)}] $row]}]

    dict create \
        die          [list 0 0 $die_width $die_height] \
        core         [list $size(margin) $size(margin) \
                           [format %.3f [expr {$die_width - $size(margin)}]] \
                           [format %.3f [expr {$die_height - $size(margin)}]]] \
        lane_size    [list $lane_width $lane_height] \
        bank_size    [list $bank_width $bank_height] \
        queue_size   [list $queue_width $queue_height] \
        lanes        [list [list $lane0_x $lane_y R0] [list $lane1_x $lane_y R0] \
                           [list $lane2_x $lane_y MY] [list $lane3_x $lane_y MY]] \
        banks        $banks \
        queue        [list $queue_x $queue_y R0] \
        centre       [list $centre_west $centre_east] \
        north_band   [list [expr {$lane_y + $lane_height}] [expr {$die_height - $size(margin)}]] \
        south_band   [list $size(margin) $lane_y]
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Bumps on the pitch over the whole outline, centred on it. VDD and VSS
# alternate in both directions, so each rail has half the sites and every
# neighbour of a bump is of the other rail.
proc cluster_bumps {die_width die_height} {
    upvar #0 cluster size
    set pitch $size(bump_pitch)
    set columns [expr {int(floor(($die_width - $size(pad)) / $pitch)) + 1}]
    set rows    [expr {int(floor(($die_height - $size(pad)) / $pitch)) + 1}]
    set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
    set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
    set bumps {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            lappend bumps [list $net [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
        }
    }
    return $bumps
}
