# ============================================================================
# flat_timing.tcl : cluster timed flat through the lane instances
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$::env(FLAT_SPEF_TOP) ne ""} {
    read_spef $::env(FLAT_SPEF_TOP)
}
if {$::env(FLAT_SPEF_LANE) ne ""} {
    foreach lane $::env(FLAT_LANES) {
        read_spef -path $lane $::env(FLAT_SPEF_LANE)
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Routed netlists carry their clock trees, and the port budgets then refer to
# the mean clock arrival, which the helper sourced by the SDC computes only
# once it is told that the tree exists.
if {$::env(FLAT_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}

# Port reference
# The top's own sign-off takes the mean over the top's registers, the lanes
# being models there. Flat, the lanes' registers would join that mean, so
# the pin nearest the top's own mean is found here and the constraints are
# read again with it.
proc top_reference {clock lanes} {
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} {
        error "flat_timing: expected one corner of clock arrivals for $clock, found [dict size $found]"
    }
    set pins {}
    dict for {pin time} [lindex $found 1] {
        set name [get_full_name $pin]
        if {[lsearch -exact $lanes [lindex [split $name /] 0]] < 0} {
            dict set pins $pin $time
        }
    }
    if {[dict size $pins] == 0} {
        error "flat_timing: no register of the top on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
    set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    puts "FLAT reference $clock [lindex $best 1] mean [format %.1f $mean] ps"
    return [lindex $best 2]
}

if {$::env(FLAT_PROPAGATED)} {
    set reference {}
    foreach clock {clk ring_clk} {
        dict set reference $clock [top_reference $clock $::env(FLAT_LANES)]
    }
    set ::cluster_port_reference $reference
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
}

# The top's SDC derates its own SRAMs only. The lanes' SRAMs take the same 10%
# as in the lane's SDC, since their Liberty is typical only.
set lane_srams [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $lane_srams
set_timing_derate -late  1.10 -cell_delay $lane_srams

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
puts "FLAT cells [llength [get_cells -hierarchical *]]"
puts "FLAT wns [worst_slack -max]"
puts "FLAT tns [total_negative_slack -max]"
puts "FLAT whs [worst_slack -min]"
puts "FLAT ths [total_negative_slack -min]"

# Register paths: from a register or macro to a register or macro, inside a
# level or across the lanes' edges. Port paths: from an input or to an
# output, against the top's own reference pin. Both are judged.
proc worst_of {kind args} {
    set slack ""
    foreach path [find_timing_paths -path_delay $kind {*}$args] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return [expr {$slack eq "" ? "none" : $slack}]
}
set registers [all_registers]
puts "FLAT reg_wns [worst_of max -from $registers -to $registers]"
puts "FLAT reg_whs [worst_of min -from $registers -to $registers]"
set in_wns  [worst_of max -from [all_inputs]]
set out_wns [worst_of max -to [all_outputs]]
set in_whs  [worst_of min -from [all_inputs]]
set out_whs [worst_of min -to [all_outputs]]
puts "FLAT port_in_wns $in_wns"
puts "FLAT port_out_wns $out_wns"
puts "FLAT port_in_whs $in_whs"
puts "FLAT port_out_whs $out_whs"

# Inputs that no cell reads
set unread {}
foreach port [all_inputs] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
        lappend unread [get_full_name $port]
    }
}
puts "FLAT unread_inputs [llength $unread]"
puts "FLAT unread_names $unread"

check_setup -verbose -unconstrained_endpoints -no_clock
puts "FLAT checked"
report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(FLAT_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(FLAT_OUT).hold.rpt
report_checks -path_delay min -from $registers -to $registers -group_path_count 5 -digits 3 \
    > $::env(FLAT_OUT).register_hold.rpt
puts "FLAT DONE"
