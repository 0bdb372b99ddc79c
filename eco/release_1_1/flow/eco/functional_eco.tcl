# ============================================================================
# functional_eco.tcl : patched register cones into the routed top
# ============================================================================

# The cones that cone_patch.py lists go into the routed 1.0 database. Every
# cell that was there keeps its master and place, except those that the
# change leaves without a load. The new cells are placed next to what they
# connect to, new registers are clocked from their neighbours' clock nets
# and stitched into a chain of their own clock, and only the changed nets
# are repaired and routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_1_fill.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
source $::env(ECO_CONES)
set report [open $::env(REPORTS_DIR)/6_eco.rpt w]

# Starting figures, for the record. Every placed cell is locked for the
# whole stage, since repair and legalisation may otherwise shift neighbours
# to make room.
set start_masters [dict create]
set held {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# Nets of the routed design
# ----------------------------------------------------------------------------
set changed_nets [dict create]

proc mark_changed {net} {
    global changed_nets
    if {$net ne "NULL"} {
        dict set changed_nets [$net getName] 1
    }
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# An input port is read after its buffer
proc port_net {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [output_net $inst Y]
        }
    }
    return $net
}

proc named_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Kept nets that new cells read, for the taps below
set kept_sources [dict create]

proc source_net {source} {
    global block kept_sources
    switch [lindex $source 0] {
        port {
            set net [port_net [lindex $source 1]]
            dict set kept_sources [$net getName] 1
            return $net
        }
        pin {
            set inst [$block findInst [lindex $source 1]]
            if {$inst eq "NULL"} {
                utl::error FLW 990 "eco: no instance [lindex $source 1] in the database"
            }
            set net [output_net $inst [lindex $source 2]]
            dict set kept_sources [$net getName] 1
            return $net
        }
        net {
            return [named_net [lindex $source 1]]
        }
    }
    utl::error FLW 991 "eco: source $source not understood"
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 992 "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    mark_changed $net
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# Registers become their scan twins, as in the floorplan's swap
set new_cells {}
set new_registers {}
set new_gates {}
set deferred {}
foreach cell [dict get $patch cells] {
    set master_name [dict get $cell master]
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        set master_name SDFHx${drive}_ASAP7_75t_${flavour}
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 993 "eco: no master $master_name"
    }
    # Brackets in register names are escaped, as in the names that the
    # database holds
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} [dict get $cell name]]]
    lappend new_cells $inst
    if {[string match SDF* $master_name]} {
        lappend new_registers $inst
    } elseif {[string match ICG* $master_name]} {
        lappend new_gates $inst
    }
    dict for {pin source} [dict get $cell pins] {
        switch [lindex $source 0] {
            drives {
                connect_pin $inst $pin [named_net [lindex $source 1]]
            }
            clock_of - tree - scan_enable {
                lappend deferred [list $inst $pin $source]
            }
            default {
                connect_pin $inst $pin [source_net $source]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Changed registers and clock gates
# ----------------------------------------------------------------------------
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    utl::error FLW 994 "eco: no clock gate above [$inst getName]"
}

set old_nets {}
foreach connection [dict get $patch connections] {
    set owner [dict get $connection instance]
    if {[lindex $owner 0] eq "gate_of"} {
        set inst [clock_gate_of [$block findInst [lindex $owner 1]]]
    } else {
        set inst [$block findInst $owner]
    }
    set pin [dict get $connection pin]
    set old_net [[$inst findITerm $pin] getNet]
    lappend old_nets $old_net
    mark_changed $old_net
    connect_pin $inst $pin [source_net [dict get $connection source]]
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Logic left without a load is removed, from the old input nets back
proc unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

set removed {}
set work [lmap net $old_nets {$net getName}]
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || ![unloaded $net]} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TAP)} [[$driver getMaster] getName]]} {
        continue
    }
    set outputs {}
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $other
        } else {
            lappend inputs [$other getName]
        }
    }
    set loaded 0
    foreach other $outputs {
        if {![unloaded $other]} {
            set loaded 1
        }
    }
    if {$loaded} {
        continue
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach other $outputs {
        dict unset changed_nets [$other getName]
        odb::dbNet_destroy $other
    }
    foreach name $inputs {
        mark_changed [$block findNet $name]
        lappend work $name
    }
}
puts $report "cells removed as dead: [llength $removed]"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the centre of the placed cells that it shares a
# net with, leaving out clock and scan enable nets, and the new cells pull
# on each other for a few rounds.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set core [$block getCoreArea]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} {
                    continue
                }
                if {[dict exists $is_new [$peer getName]] && ![$peer isPlaced]} {
                    continue
                }
                lassign [centre $peer] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        utl::error FLW 995 "eco: [$inst getName] shares no net with a placed cell"
    }
}

proc tree_root {net} {
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$depth == 0}]]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master] || [$driver findITerm A] eq "NULL"} {
            return [list "" 0]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list "" 0]
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[$driver findITerm A] ne "NULL"} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    utl::error FLW 997 "eco: the clock of [$inst getName] reaches no port"
}

# ----------------------------------------------------------------------------
# Taps on kept nets
# ----------------------------------------------------------------------------
# A kept net of the core clock whose new loads lie far from its driver gets
# a buffer beside the driver for them, so that the kept loads see one short
# stub more, and repair cannot put them behind buffers towards the new
# logic. Without it, the output register of m_axis_tvalid lost 224 ps of
# slack at its port. Nets of the ring clock, with four times the period,
# are left as they are.
set tap_reach [expr {20 * $dbu}]
set taps 0
foreach name [dict keys $kept_sources] {
    set net [$block findNet $name]
    set driver "NULL"
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[dict exists $is_new [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "NULL" || [llength $new_loads] == 0} {
        continue
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
        set clock [clock_root $driver]
    } else {
        set clock [lindex [tree_root [[$driver findITerm A] getNet]] 0]
    }
    if {[string match ring_* $clock]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $new_loads {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    lassign [centre $driver] driver_x driver_y
    set load_x [expr {$sum_x / [llength $new_loads]}]
    set load_y [expr {$sum_y / [llength $new_loads]}]
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) < $tap_reach} {
        continue
    }
    set tap [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_tap_$taps"]
    $tap setLocation $driver_x $driver_y
    $tap setPlacementStatus PLACED
    lappend new_cells $tap
    dict set is_new [$tap getName] 1
    set tap_net [odb::dbNet_create $block "eco_tap_${taps}_net"]
    connect_pin $tap A $net
    connect_pin $tap Y $tap_net
    foreach iterm $new_loads {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        connect_pin $load $pin $tap_net
    }
    incr taps
}
puts $report "taps on kept nets: $taps"

# A new register that joins kept ones on a clock net goes three quarters of
# the way to the nearest of them, so that the clock net grows by a short
# stub and the kept registers keep their arrival
foreach item $deferred {
    lassign $item inst pin source
    if {[lindex $source 0] ne "clock_of"} {
        continue
    }
    set nearest "NULL"
    set nearest_distance 1e18
    foreach name [lrange $source 1 end] {
        set other [$block findInst $name]
        set d [distance $inst $other]
        if {$d < $nearest_distance} {
            set nearest $other
            set nearest_distance $d
        }
    }
    lassign [centre $inst] x y
    lassign [centre $nearest] sibling_x sibling_y
    $inst setLocation [expr {($x + 3 * $sibling_x) / 4}] [expr {($y + 3 * $sibling_y) / 4}]
}

# ----------------------------------------------------------------------------
# Clocks and scan enables
# ----------------------------------------------------------------------------
# A new register beside kept ones takes the clock net of the nearest of
# them. The new clock gates of one clock share a branch of their own: one
# buffer, like the tree's, on the clock net of the nearest gate of that
# clock that hangs on the tree itself. The tapped net then gains a single
# load, and the kept gates on it keep their arrival within a picosecond or
# two. Any new gate takes the scan enable net of the nearest gate that
# scan_en opens.


set branches [dict create]
foreach item $deferred {
    lassign $item inst pin source
    if {[lindex $source 0] eq "tree"} {
        dict lappend branches [lindex $source 1] $inst
    }
}
dict for {clock gates} $branches {
    set sum_x 0
    set sum_y 0
    foreach inst $gates {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set branch [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] "eco_${clock}_branch"]
    $branch setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
    $branch setPlacementStatus PLACED
    lappend new_cells $branch
    dict set is_new [$branch getName] 1
    set best "NULL"
    set best_distance 1e18
    foreach other [$block getInsts] {
        if {![string match ICG* [[$other getMaster] getName]] || [dict exists $is_new [$other getName]]} {
            continue
        }
        if {[lindex [tree_root [[$other findITerm CLK] getNet]] 0] ne $clock} {
            continue
        }
        set d [distance $branch $other]
        if {$d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 996 "eco: no clock gate on the tree of $clock"
    }
    connect_pin $branch A [[$best findITerm CLK] getNet]
    set branch_net [odb::dbNet_create $block "eco_${clock}_branch_net"]
    $branch_net setSigType CLOCK
    connect_pin $branch Y $branch_net
    foreach inst $gates {
        connect_pin $inst CLK $branch_net
    }
    puts $report [format "branch of %-8s %d clock gates, tapped beside %s" $clock [llength $gates] [$best getName]]
}

foreach item $deferred {
    lassign $item inst pin source
    if {[lindex $source 0] eq "tree"} {
        continue
    }
    if {[lindex $source 0] eq "clock_of"} {
        set best "NULL"
        set best_distance 1e18
        foreach name [lrange $source 1 end] {
            set other [$block findInst $name]
            set d [distance $inst $other]
            if {$d < $best_distance} {
                set best $other
                set best_distance $d
            }
        }
        connect_pin $inst $pin [[$best findITerm CLK] getNet]
        continue
    }
    set best "NULL"
    set best_distance 1e18
    foreach other [$block getInsts] {
        if {![string match ICG* [[$other getMaster] getName]] || [dict exists $is_new [$other getName]]} {
            continue
        }
        if {[lindex [tree_root [[$other findITerm SE] getNet]] 0] ne "scan_en"} {
            continue
        }
        set d [distance $inst $other]
        if {$d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 996 "eco: no clock gate to take $pin of [$inst getName] from"
    }
    connect_pin $inst $pin [[$best findITerm SE] getNet]
    puts $report [format "%-44s %-4s from %s" [$inst getName] $pin [$best getName]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The new registers of each clock go into one chain of that clock, after the
# nearest register whose output feeds the next register's scan input
# directly. They follow the nearest-neighbour order from there.
proc scan_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    return "NULL"
}

set by_clock [dict create]
foreach inst $new_registers {
    dict lappend by_clock [clock_root $inst] $inst
}

set old_registers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
        lappend old_registers $inst
    }
}

dict for {clock members} $by_clock {
    # Anchor
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set anchor "NULL"
    set best_distance 1e18
    foreach inst $old_registers {
        lassign [centre $inst] x y
        set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$d >= $best_distance || [scan_successor $inst] eq "NULL" || [clock_root $inst] ne $clock} {
            continue
        }
        set anchor $inst
        set best_distance $d
    }
    if {$anchor eq "NULL"} {
        utl::error FLW 998 "eco: no chain on clock $clock to join"
    }

    # Order
    set order {}
    set last $anchor
    set left $members
    while {[llength $left] > 0} {
        set best_index 0
        set best_distance 1e18
        for {set index 0} {$index < [llength $left]} {incr index} {
            set d [distance $last [lindex $left $index]]
            if {$d < $best_distance} {
                set best_index $index
                set best_distance $d
            }
        }
        set last [lindex $left $best_index]
        lappend order $last
        set left [lreplace $left $best_index $best_index]
    }

    # Stitch
    set successor [scan_successor $anchor]
    set scan_enable [[$anchor findITerm SE] getNet]
    set net [[$anchor findITerm QN] getNet]
    foreach inst $order {
        connect_pin $inst SI $net
        connect_pin $inst SE $scan_enable
        set net [output_net $inst QN]
        mark_changed $net
    }
    set successor_inst [$successor getInst]
    connect_pin $successor_inst SI $net
    puts $report [format "chain on %-8s %3d registers after %s, before %s" $clock [llength $order] \
                      [$anchor getName] [$successor_inst getName]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Fill comes out and every cell that was placed is locked, so that only the
# new cells move when they are legalised. Fill goes back afterwards.
proc place_new {} {
    detailed_placement
    check_placement
}

# Fill is taken out only around the cells to be placed: within two rows
# and 8 um of each
proc free_space {insts} {
    global block dbu
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set window [expr {8 * $dbu}]
    set wanted [dict create]
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $row_height}]
        for {set offset -2} {$offset <= 2} {incr offset} {
            dict lappend wanted [expr {$row + $offset}] [list [expr {$x - $window}] [expr {$x + $window}]]
        }
    }
    set freed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller] && ![string match FILLER* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height}]
        if {![dict exists $wanted $row]} {
            continue
        }
        foreach span [dict get $wanted $row] {
            if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
                incr freed
                break
            }
        }
    }
    return $freed
}

set freed [free_space $new_cells]
place_new

# Clock gates are mapped at the smallest drive, which leaves slow clock
# edges on the new gates' spread loads. Each is sized by its load count,
# since the timing repair leaves clock nets alone.
foreach inst $new_gates {
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set drive [expr {$loads <= 2 ? 1 : ($loads <= 8 ? 3 : 5)}]
    set master [$db findMaster [regsub {x[0-9]+_} [[$inst getMaster] getName] "x${drive}_"]]
    $inst swapMaster $master
    puts $report [format "%-44s %2d loads, %s" [$inst getName] $loads [$master getName]]
}
place_new

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
proc route_changed {} {
    global block changed_nets
    set count 0
    foreach name [dict keys $changed_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

global_route -start_incremental
set rerouted [route_changed]
global_route -end_incremental
detailed_route {*}$route_args
puts $report "nets routed again: $rerouted"

# ----------------------------------------------------------------------------
# Timing of the changed nets
# ----------------------------------------------------------------------------
# Only the new cells and the changed nets may be repaired: everything else
# is held as it was signed off.
set ::clock_tree_built 1
source $::env(CLUSTER_TREE_SDC)
set_propagated_clock [all_clocks]
set_false_path -from [get_ports scan_en]

proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
    }
}

proc functional {on} {
    if {$on} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        unset_case_analysis [get_ports scan_en]
    }
}

proc new_endpoints {} {
    global new_cells
    set pins {}
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc worst_at {pins kind} {
    set slack 1e9
    foreach path [find_timing_paths -to $pins -path_delay $kind -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

extract
functional 1
set setup_before [worst_at [new_endpoints] max]
functional 0
set hold_before [worst_at [new_endpoints] min]
puts $report [format "new endpoints after the first route: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets {VDD VSS}]
foreach inst $new_cells {
    unset_dont_touch [get_cells [$inst getName]]
}
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        unset_dont_touch [get_nets $name]
    }
}

global_route -start_incremental
repair_design
functional 1
repair_timing -setup -setup_margin 10 -remap
functional 0
# Hold is mended only where it misses, so that a kept end on a changed net
# that sign-off passed at 1.0 keeps its path
repair_timing -hold -hold_margin 8 -hold_missed_only -verbose
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && ![dict exists $start_masters [$inst getName]]} {
        dict set is_new [$inst getName] 1
        lappend new_cells $inst
        lappend repair_cells $inst
        foreach iterm [$inst getITerms] {
            mark_changed [$iterm getNet]
        }
    }
}
incr freed [free_space $repair_cells]
place_new
route_changed
global_route -end_incremental
detailed_route {*}$route_args

extract
functional 1
set setup_after [worst_at [new_endpoints] max]
functional 0
set hold_after [worst_at [new_endpoints] min]
puts $report [format "new endpoints after repair: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
close $report
functional 1
report_checks -to [new_endpoints] -path_delay max -group_path_count 2 -digits 1 >> $::env(REPORTS_DIR)/6_eco.rpt
functional 0
report_checks -to [new_endpoints] -path_delay min -group_path_count 2 -digits 1 >> $::env(REPORTS_DIR)/6_eco.rpt
set report [open $::env(REPORTS_DIR)/6_eco.rpt a]

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
if {![design_is_routed]} {
    utl::error FLW 999 "eco: nets are left unrouted"
}

set added 0
set resized {}
set added_masters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_masters $name]} {
        if {![string match FILLER* $name]} {
            incr added
            dict incr added_masters $master
        }
    } elseif {[dict get $start_masters $name] ne $master} {
        lappend resized "$name [dict get $start_masters $name] $master"
    }
}
puts $report "cells added: $added, removed as dead: [llength $removed], resized: [llength $resized], fill cells taken out: $freed"
dict for {master count} $added_masters {
    puts $report [format "  added %-28s %4d" $master $count]
}
foreach line $resized {
    puts $report "  resized $line"
}
puts $report "removed: $removed"
close $report
utl::info FLW 989 "eco: $added cells added, [llength $removed] removed, [llength $resized] resized; new endpoints setup [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps"

foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
