# ============================================================================
# vdec_cluster.common.sdc : cluster uncertainty, derates, drive and load
# ============================================================================

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so they take 10%
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# A neighbouring block's flop behind about 50 um of wire on every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the top's registers. A
# session that times the cluster flat through its lanes gives that pin in
# cluster_port_reference, since the lanes' registers would join the mean.
proc port_reference {clock} {
    if {[info exists ::cluster_port_reference] && [dict exists $::cluster_port_reference $clock]} {
        return [list -clock $clock -reference_pin [dict get $::cluster_port_reference $clock]]
    }
    return [at_mean_arrival $clock]
}
