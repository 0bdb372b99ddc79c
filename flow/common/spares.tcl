# ============================================================================
# spares.tcl : spare cell groups on a grid over the rows
# ============================================================================

# Each group holds the gates that a metal-only fix is likely to need, the
# design's scan flop and clock gate, and a tie cell that holds every input
# low. Groups are placed after the first global placement, at legal sites
# clear of fixed cells, and locked, so that the later placement flows round
# them. Cells and nets are dont_touch, which keeps them out of repair. The
# flop's clock pin is tied, so it is no sink of the tree, and the chains are
# stitched before the groups exist.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set spare_kinds {
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    inv0  INVx2_ASAP7_75t_R
    inv1  INVx2_ASAP7_75t_R
    buf0  BUFx2_ASAP7_75t_R
    buf1  BUFx2_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    flop  SDFHx1_ASAP7_75t_R
    gate  ICGx1_ASAP7_75t_R
    tie   TIELOx1_ASAP7_75t_R
}

# Reach of a group and the first grid
# The limit is 30 um from any point of the rows. Groups go on a grid whose
# cells reach 25 um at most, and more are added where a point lies further.
set reach_limit [expr {$::env(SPARE_REACH_UM) * $dbu}]
set pitch       [expr {$::env(SPARE_PITCH_UM) * $dbu}]
set sample      [expr {2 * $dbu}]

# A grid point whose nearest free site lies further than this gets no group,
# so that groups do not crowd the channels between macros
set grid_reach  [expr {6 * $dbu}]

set width 0
foreach {kind name} $spare_kinds {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 961 "spares: no master $name"
    }
    set width [expr {$width + [$master getWidth]}]
}

# Rows and fixed cells
# Fixed cells are kept by the bottom edge of each row they cross
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 1 $rows]
set ::spare_base   [lindex [lindex $rows 0] 1]
set ::spare_height [expr {[lindex [lindex $rows 0] 3] - $::spare_base}]
set ::spare_fixed  [dict create]
set row_height     $::spare_height
proc row_key {y} {
    expr {int(floor(($y - $::spare_base) / double($::spare_height)))}
}
proc add_fixed {x0 y0 x1 y1} {
    for {set key [row_key $y0]} {$key * $::spare_height + $::spare_base < $y1} {incr key} {
        dict lappend ::spare_fixed $key [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        add_fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc row_at {rows x y} {
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $row
        }
    }
    return {}
}

# A free run of sites in the row, from x to the east, or {} where none fits
proc free_run {row x width} {
    lassign $row x0 y0 x1 y1 site
    set x [expr {$x0 + (($x - $x0) / $site) * $site}]
    set key [row_key $y0]
    set boxes {}
    if {[dict exists $::spare_fixed $key]} {
        set boxes [dict get $::spare_fixed $key]
    }
    for {set step 0} {$step < 50} {incr step} {
        if {$x + $width > $x1} {
            return {}
        }
        set clash {}
        foreach box $boxes {
            lassign $box bx0 bx1
            if {$bx0 < $x + $width && $bx1 > $x} {
                set clash $box
                break
            }
        }
        if {$clash eq ""} {
            return [list $x $y0]
        }
        set edge [lindex $clash 1]
        set x [expr {$x0 + (($edge - $x0 + $site - 1) / $site) * $site}]
    }
    return {}
}

# Nearest legal place to a point, searched over the rows within 5 um
proc place_near {rows width x y} {
    set best {}
    set best_distance 1e18
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {abs(($y0 + $y1) / 2 - $y) > 5000 || $x1 - $x0 < $width} {
            continue
        }
        foreach start [list [expr {$x - $width / 2}] [expr {$x - 4 * $width}] [expr {$x + 2 * $width}]] {
            set start [expr {max($x0, min($start, $x1 - $width))}]
            set spot [free_run $row $start $width]
            if {$spot eq ""} {
                continue
            }
            lassign $spot sx sy
            set distance [expr {hypot($sx + $width / 2 - $x, $sy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $sx $sy [lindex $row 5]]
            }
        }
    }
    return $best
}

# Sample points of the rows, every eighth row and every 2 um
set points {}
set index 0
foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {[incr index] % 8 != 1} {
        continue
    }
    set y [expr {($y0 + $y1) / 2}]
    for {set x [expr {$x0 + $sample / 2}]} {$x < $x1} {incr x $sample} {
        lappend points [list $x $y]
    }
}
if {[llength $points] == 0} {
    utl::error FLW 962 "spares: no rows to sample"
}

# Grid, then groups where a point is still out of reach
set core [$block getCoreArea]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set lines   [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]
set places {}
for {set j 0} {$j < $lines} {incr j} {
    set y [expr {[$core yMin] + int(($j + 0.5) * ([$core yMax] - [$core yMin]) / $lines)}]
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {[$core xMin] + int(($i + 0.5) * ([$core xMax] - [$core xMin]) / $columns)}]
        set spot [place_near $rows $width $x $y]
        if {$spot ne "" && hypot([lindex $spot 0] + $width / 2 - $x, [lindex $spot 1] - $y) <= $grid_reach} {
            lappend places $spot
            lassign $spot sx sy
            add_fixed $sx $sy [expr {$sx + $width}] [expr {$sy + $row_height}]
        }
    }
}

proc worst_point {points places width} {
    set worst {}
    set worst_distance -1
    foreach point $points {
        lassign $point px py
        set nearest 1e18
        foreach place $places {
            lassign $place sx sy
            set distance [expr {hypot($px - min(max($px, $sx), $sx + $width), $py - $sy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst $point
        }
    }
    return [list $worst $worst_distance]
}

for {set round 0} {$round < 40} {incr round} {
    lassign [worst_point $points $places $width] worst distance
    if {$distance <= $reach_limit} {
        break
    }
    set spot [place_near $rows $width {*}$worst]
    if {$spot eq ""} {
        utl::error FLW 963 "spares: no place near [lmap value $worst {expr {$value / double($dbu)}}]"
    }
    lappend places $spot
    lassign $spot sx sy
    add_fixed $sx $sy [expr {$sx + $width}] [expr {$sy + $row_height}]
}
lassign [worst_point $points $places $width] worst distance
if {$distance > $reach_limit} {
    utl::error FLW 964 "spares: a row point lies [format %.1f [expr {$distance / $dbu}]] um from the nearest group"
}

# Groups
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report "# group x_um y_um cells"
set index 0
foreach place $places {
    lassign $place x y orient
    set prefix [format "spare_%02d" $index]
    set tie_net [odb::dbNet_create $block "${prefix}_low"]
    set names {}
    foreach {kind name} $spare_kinds {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            } elseif {$kind eq "tie" && [$iterm isOutputSignal]} {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
        lappend names $kind
        set x [expr {$x + [$master getWidth]}]
    }
    $tie_net setDoNotTouch 1
    lassign $place gx gy
    puts $report [format "%s %.3f %.3f %s" $prefix [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] [join $names ,]]
    incr index
}
close $report
global_connect
utl::info FLW 965 [format "spares: %d groups of %d cells, farthest row point %.1f um from a group" \
    $index [expr {[llength $spare_kinds] / 2}] [expr {$distance / $dbu}]]
