# ============================================================================
# place.mk : lane placement settings
# ============================================================================

export PLACE_DENSITY     = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT   = 100

# Chains by location after the first global placement, each taking one
# clock gate's flops in one run, then the spare cell groups
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/chains.tcl
export SCAN_ORDER = gate
export SCAN_CHAINS = {scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk} \
                     {scan_in[2] scan_out[2] clk} {scan_in[3] scan_out[3] clk}

# Spare groups: no row point more than 30 um from one. The grid's pitch and
# the reach of the added groups leave 2 um for the sampling of the rows.
export SPARE_PITCH_UM = 36
export SPARE_REACH_UM = 28
