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
check_setup -verbose -unconstrained_endpoints -no_clock
puts "FLAT checked"
report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(FLAT_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(FLAT_OUT).hold.rpt
puts "FLAT DONE"
