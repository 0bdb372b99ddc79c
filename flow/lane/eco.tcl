# ============================================================================
# eco.tcl : routed lane, hold buffers
# ============================================================================

# The repairs after the tree and at global route judge hold on estimated
# wires, with the flow's margin on top. On the routed lane the buffers ahead
# of the SRAMs kept about 50 ps of hold at FF. A hold buffer with one load
# goes when, at each corner, the worst hold path through it keeps 8 ps
# without the buffer's delay there. The changed nets are routed again, hold
# is repaired where an end fell below 8 ps on the new wires, and the result
# is saved as the routed stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(LANE_TREE_SDC)
set_propagated_clock [all_clocks]

proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco.spef
    }
}
extract

proc worst {kind} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay $kind] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

# Hold slack through a buffer at one corner, less the buffer's own delay
proc slack_without {inst corner} {
    set ends [find_timing_paths -through [get_pins $inst/Y] -path_delay min -corner $corner]
    if {[llength $ends] == 0} {
        return -1e9
    }
    set end [lindex $ends 0]
    set before ""
    foreach point [get_property $end points] {
        set at [get_property $point arrival]
        if {[get_full_name [get_property $point pin]] eq "$inst/Y"} {
            return [expr {[get_property $end slack] - ($at - $before)}]
        }
        set before $at
    }
    return -1e9
}

set report [open $::env(REPORTS_DIR)/5_2_eco.rpt w]
set block  [ord::get_db_block]
set before_wns [worst max]
set before_whs [worst min]
set before_count [llength [get_cells hold*]]

# Buffers taken off
set keep_margin 8.0
set removed {}
set rerouted {}
global_route -start_incremental
foreach inst [lsort [lmap cell [get_cells hold*] {get_full_name $cell}]] {
    set out_net [[[$block findInst $inst] findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$out_net getBTerms]] > 0} {
        continue
    }
    if {[slack_without $inst slow] < $keep_margin || [slack_without $inst fast] < $keep_margin} {
        continue
    }
    remove_buffers $inst
    lappend removed $inst
    set net [[lindex $loads 0] getNet]
    if {$net ne "NULL" && [lsearch -exact $rerouted [$net getName]] < 0} {
        lappend rerouted [$net getName]
    }
}
puts $report "hold buffers before: $before_count, removed: [llength $removed]"

# Setup by sizing, then hold where an end misses 8 ps
# Delay cells serve the hold repair alone, which keeps 28 ps of setup. With
# 20 ps the repair on the rerouted wires put a second delay cell on
# scan_in[0]'s path, which sign-off then read at +18.2 ps (lane run L3).
set setup_target 28.0
repair_timing -setup -setup_margin $setup_target -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 8 -setup_margin $setup_target -hold_missed_only -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_placement
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Hold on the new wires
extract
set rerouted_whs [worst min]
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 8 -setup_margin $setup_target -hold_missed_only -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_design -verbose
repair_timing -setup -setup_margin $setup_target -verbose
detailed_placement
global_route -end_incremental
detailed_route {*}$route_args

if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 991 "eco: nets are left unrouted"
}

extract
set after_wns [worst max]
set after_whs [worst min]
puts $report [format "setup worst %.1f to %.1f ps, hold worst %.1f to %.1f ps (%.1f ps on the rerouted wires before repair)" \
    $before_wns $after_wns $before_whs $after_whs $rerouted_whs]
puts $report "hold buffers after: [llength [get_cells hold*]]"
close $report
utl::info FLW 990 "eco: [llength $removed] hold buffers removed, [llength [get_cells hold*]] left"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
