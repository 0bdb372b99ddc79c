# ============================================================================
# eco.tcl : routed top, hold buffers taken off paths that miss setup
# ============================================================================

# The repairs after the tree and at global route put chains of hold buffers
# in front of the tensor banks' write data. On the routed top, timed on its
# own extraction, those pins keep 70 to 120 ps of hold slack, while the same
# buffers make the write data miss setup at SS. This stage takes hold
# buffers off the paths that miss setup, one at a time from the endpoint
# back, as long as the hold slack through the buffer stays above the flow's
# hold margin after its delay is gone. The nets that change are routed again
# and the database is saved as the routed stage.
#
# Setup is judged in the functional mode (scan_en held at 0), as sign-off
# does. Hold is judged with scan_en free and the paths from the port left
# out, as in the repair sessions, at the slow and fast corners together.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(CLUSTER_TREE_SDC)
set_propagated_clock [all_clocks]
set_false_path -from [get_ports scan_en]

# Parasitics of the routed wires, at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco.spef
}

# The port budgets count from the register pin nearest the mean clock
# arrival, which the constraints pick on the wires at hand. They are read
# again on the routed wires, as sign-off reads them on its own extraction.
# Sign-off's extraction gives the wires about 9% less capacitance than this
# one, and in run F3 it read the input stream's hold 1.8 ps short at FF
# where this session read more than the 8 ps of the repairs. The data
# inputs' minimum delay is taken PORT_HOLD_MARGIN (ps) earlier here, so that
# their hold repair keeps that much more.
source $::env(CLUSTER_TREE_SDC)
set_propagated_clock [all_clocks]
set_false_path -from [get_ports scan_en]
set port_margin [expr {-1.0 * $::env(PORT_HOLD_MARGIN)}]
set_input_delay {*}$core_clock -min $port_margin [concat $stream_in $rows_in]
set_input_delay {*}$ring_clock -min $port_margin $ring_in

# Setup below this slack is repaired; hold must keep this much (ps). Hold
# repair here keeps the same setup slack, since the repairs after the tree
# put hold buffers on the tensor banks' write data, which has none to give.
set setup_target $::env(ECO_SETUP_TARGET)
set delay_cells  [string trim $::env(HOLD_DELAY_CELLS)]
set hold_margin  [expr {$::env(HOLD_SLACK_MARGIN) + 5.0}]

set report [open $::env(REPORTS_DIR)/5_2_eco.rpt w]

proc functional {on} {
    if {$on} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        unset_case_analysis [get_ports scan_en]
    }
}

proc pin_min_arrival {pin} {
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    return [expr {min($rise, $fall)}]
}

proc worst {kind} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay $kind] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

proc worst_to {endpoint} {
    set target [get_pins -quiet $endpoint]
    if {$target eq ""} {
        set target [get_ports $endpoint]
    }
    return [lindex [find_timing_paths -to $target -path_delay max] 0]
}

proc hold_buffers_on {path} {
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[regexp {^(hold[0-9]+)/Y$} $name -> inst]} {
            set found [linsert $found 0 $inst]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Paths that miss setup
# ----------------------------------------------------------------------------
functional 1
set before_wns [worst max]
set misses [find_timing_paths -path_delay max -slack_max $setup_target \
                -group_path_count 1000 -endpoint_path_count 1]
set endpoints {}
foreach path $misses {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts $report "setup worst before: [format %.1f $before_wns] ps, [llength $endpoints] endpoints below $setup_target ps"

# ----------------------------------------------------------------------------
# Hold buffers taken off, endpoint by endpoint
# ----------------------------------------------------------------------------
set removed {}
set rerouted {}
set block [ord::get_db_block]
global_route -start_incremental

foreach endpoint $endpoints {
    functional 1
    set path [worst_to $endpoint]
    if {[get_property $path slack] >= $setup_target} {
        continue
    }
    foreach inst [hold_buffers_on $path] {
        functional 1
        set path [worst_to $endpoint]
        set setup [get_property $path slack]
        if {$setup >= $setup_target} {
            break
        }
        functional 0
        set hold  [get_property [get_pins $inst/Y] slack_min]
        set delay [expr {[pin_min_arrival [get_pins $inst/Y]] - [pin_min_arrival [get_pins $inst/A]]}]
        if {$hold - $delay < $hold_margin} {
            puts $report [format "kept    %-14s hold %6.1f ps, delay %5.1f ps  (%s)" $inst $hold $delay $endpoint]
            continue
        }
        # The loads of the buffer end on the net that survives it
        set loads {}
        set out_net [[[$block findInst $inst] findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        remove_buffers $inst
        lappend removed $inst
        foreach iterm $loads {
            set net [$iterm getNet]
            if {$net ne "NULL" && [lsearch -exact $rerouted [$net getName]] < 0} {
                lappend rerouted [$net getName]
            }
        }
        puts $report [format "removed %-14s hold %6.1f ps, delay %5.1f ps, setup %6.1f ps  (%s)" \
                          $inst $hold $delay $setup $endpoint]
    }
}

# ----------------------------------------------------------------------------
# Hold buffers that no path needs
# ----------------------------------------------------------------------------
# The repairs after the tree and at global route judge hold on estimated
# wires and clock arrivals, with the flow's margin on top. On the routed
# wires many chains keep far more hold slack than that: the lanes' outputs
# into the drains' FIFOs kept about 100 ps at FF behind twelve buffers. A
# hold buffer goes when, at each corner, the worst hold path through it
# keeps 8 ps without the buffer's delay there. The margin is smaller than the
# flow's, since these wires are the routed ones: the slack here matched
# sign-off's within 0.2 ps on earlier runs. Only a buffer with one load is
# taken, so that no net grows by more than a buffer's own wire.
proc spare_slack {inst corner} {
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

#
# The timer sees a joined net without wires until it is routed again, so a
# buffer that repeats a long wire or sits on a path with little setup to give
# stays: its nets together span at most 20 um, and the worst setup path
# through it keeps 50 ps in the functional mode.
proc net_span {net} {
    set box [$net getTermBBox]
    expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

functional 1
set setup_through [dict create]
foreach cell [get_cells hold*] {
    dict set setup_through [get_full_name $cell] [get_property [get_pins [get_full_name $cell]/Y] slack_max]
}

functional 0
set spare_margin 8.0
set spare_setup  $::env(ECO_KEEP_SETUP)
set spare_span   $::env(ECO_KEEP_SPAN)
set spared {}
foreach inst [lsort [lmap cell [get_cells hold*] {get_full_name $cell}]] {
    set buffer  [$block findInst $inst]
    set out_net [[$buffer findITerm Y] getNet]
    set in_net  [[$buffer findITerm A] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$out_net getBTerms]] > 0} {
        continue
    }
    if {[dict get $setup_through $inst] < $spare_setup || [net_span $in_net] + [net_span $out_net] > $spare_span} {
        continue
    }
    if {[spare_slack $inst slow] < $spare_margin || [spare_slack $inst fast] < $spare_margin} {
        continue
    }
    remove_buffers $inst
    lappend spared $inst
    set net [[lindex $loads 0] getNet]
    if {$net ne "NULL" && [lsearch -exact $rerouted [$net getName]] < 0} {
        lappend rerouted [$net getName]
    }
}
puts $report "removed [llength $spared] hold buffers that no path needs"
utl::info FLW 983 "eco: [llength $spared] hold buffers that no path needs removed"

# ----------------------------------------------------------------------------
# What the buffers could not give
# ----------------------------------------------------------------------------
# Where the remaining hold buffers guard another branch, setup repair sizes
# and rebuffers the logic ahead of them, in the functional mode. Hold repair
# then mends only the ends that end below 8 ps, with scan_en free. Sign-off's
# own extraction gives these wires less capacitance, and read hold about
# 2 ps lower than this session on an earlier run.
functional 1
set removed_wns [worst max]
repair_timing -setup -setup_margin $setup_target -verbose
functional 0
if {$delay_cells ne ""} {
    unset_dont_use [get_lib_cells $delay_cells]
}
repair_timing -hold -hold_margin 8 -setup_margin $setup_target -hold_missed_only -verbose
if {$delay_cells ne ""} {
    set_dont_use [get_lib_cells $delay_cells]
}

functional 1
set after_wns [worst max]
functional 0
set after_whs [worst min]
puts $report "removed [llength $removed] hold buffers; setup worst after removal: [format %.1f $removed_wns] ps, after repair: [format %.1f $after_wns] ps (functional, before rerouting), hold worst: [format %.1f $after_whs] ps"
close $report
utl::info FLW 980 "eco: [llength $removed] hold buffers removed, setup [format %.1f $before_wns] to [format %.1f $removed_wns] ps, [format %.1f $after_wns] ps after repair; hold worst [format %.1f $after_whs] ps"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer or delay cell first. Setup repair takes a
# port's buffer out where the gate behind it can drive the pin, as it did
# at the scan gates, so a buffer is put back after the port's driver on any
# port net that reaches a cell other than a buffer. Clock ports keep their
# trees.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set port [$bterm getName]
    if {$port eq "clk" || $port eq "ring_clk"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_net
        lappend port_buffers $port
    }
}
utl::info FLW 982 "eco: buffers put back on [llength $port_buffers] ports: $port_buffers"

# ----------------------------------------------------------------------------
# Lone clock sinks
# ----------------------------------------------------------------------------
# A leaf buffer that drives a single register far away clocks it late: in
# run P11 u_tensor_banks.meta[387] stood 55 um from its leaf buffer and came
# 47.0 ps after the port registers' mean at SS in sign-off, where 44.4 ps
# is the limit. Such a register moves beside its leaf buffer, which stays
# where the tree put it, and its nets are routed again, if it is a port
# register, or if its clock comes more than 35 ps after the registers' mean
# at SS and its data keeps 60 ps of setup. Moving every lone register cost a
# stage register 61 ps of setup.
set port_inputs  {}
set port_outputs {}
foreach port [all_inputs] {
    if {![regexp {^(scan_|clk$|ring_clk$)} [get_full_name $port]]} {
        lappend port_inputs $port
    }
}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend port_outputs $port
    }
}
functional 1
set arrivals {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set lone 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        continue
    }
    set sinks 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    set driver [$clock_net getFirstOutput]
    if {$sinks != 1 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance <= 20.0} {
        continue
    }
    set name [$inst getName]
    set port_register [expr {[llength [find_timing_paths -from [get_pins $name/CLK] -to $port_outputs -path_delay max]]
                             || [llength [find_timing_paths -from $port_inputs -to [get_pins $name/D] -path_delay max]]}]
    set late [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean_arrival}]
    set data_slack [expr {min([get_property [get_pins $name/D] slack_max], [get_property [get_pins $name/QN] slack_max])}]
    if {!$port_register && ($late < 35.0 || $data_slack < 60.0)} {
        continue
    }
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $rerouted [$net getName]] < 0} {
            lappend rerouted [$net getName]
        }
    }
    incr lone
    utl::info FLW 1020 [format "eco: %s moved %.1f um to its leaf buffer %s" \
                            [$inst getName] $distance [[$driver getInst] getName]]
}
utl::info FLW 1021 "eco: $lone lone registers moved to their leaf buffers"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# The repair takes the wires off the nets that it changes. Any other net
# whose pins changed loses its wires here.
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_placement
global_route -end_incremental

# The detailed router with the stage's own settings, then antenna repair
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Hold on the new wires
# ----------------------------------------------------------------------------
# The timer saw the nets joined by a removed buffer without their new wires.
# Once they are routed, hold is repaired again on a fresh extraction where
# an end fell below 8 ps, and the nets that this changes are routed again.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco.spef
}
functional 0
set rerouted_whs [worst min]
global_route -start_incremental

if {$delay_cells ne ""} {
    unset_dont_use [get_lib_cells $delay_cells]
}
repair_timing -hold -hold_margin 8 -setup_margin $setup_target -hold_missed_only -verbose
if {$delay_cells ne ""} {
    set_dont_use [get_lib_cells $delay_cells]
}

# Setup on the new wires, by sizing alone
# The timer saw the joined nets without wires before they were routed. New
# buffers here would move cells and break wires that are routed already.
# The hold buffers keep their size, and hold is mended once more after it,
# since an upsized hold buffer left one bank input 5 ps short at FF.
functional 1
set_dont_touch [get_cells hold*]
repair_timing -setup -setup_margin $setup_target -sequence "sizeup,swap" -verbose
unset_dont_touch [get_cells hold*]
functional 0
if {$delay_cells ne ""} {
    unset_dont_use [get_lib_cells $delay_cells]
}
repair_timing -hold -hold_margin 8 -setup_margin $setup_target -hold_missed_only -verbose
if {$delay_cells ne ""} {
    set_dont_use [get_lib_cells $delay_cells]
}
detailed_placement
global_route -end_incremental
detailed_route {*}$route_args
utl::info FLW 984 "eco: hold worst [format %.1f $rerouted_whs] ps on the rerouted wires, repaired to 8 ps"

# ----------------------------------------------------------------------------
# Hold on the last wires
# ----------------------------------------------------------------------------
# The last route can still change a repaired net: a hold buffer ahead of a
# tensor bank took 56.8 ps on the wires before it and 38.0 ps after, which
# left that input 6 ps short at FF. The stage times hold once more on a
# fresh extraction and, where an end is below ECO_HOLD_FINAL (ps), repairs
# it to that slack and routes again, at most twice.
#
# Sign-off's extraction reads hold at FF lower than this one: on run P11,
# timed in the functional mode on both extractions of the same routed top,
# the 204 ends below 12 ps in both lost up to 5.1 ps (median 1.1 ps), and
# the scan input of u_tensor_banks.stage_data[176] read +8.6 ps here and
# +4.6 ps at sign-off, below the release's +5 ps. The last repair therefore
# aims above the 8 ps of the earlier ones by that gap.
set final_hold $::env(ECO_HOLD_FINAL)
for {set round 1} {$round <= 2} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco.spef
    }
    functional 0
    set last_whs [worst min]
    utl::info FLW 988 "eco: hold worst [format %.1f $last_whs] ps after route $round of the last wires"
    if {$last_whs >= $final_hold} {
        break
    }
    global_route -start_incremental
    if {$delay_cells ne ""} {
        unset_dont_use [get_lib_cells $delay_cells]
    }
    repair_timing -hold -hold_margin $final_hold -setup_margin $setup_target -hold_missed_only -verbose
    if {$delay_cells ne ""} {
        set_dont_use [get_lib_cells $delay_cells]
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
}

if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 981 "eco: nets are left unrouted"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
