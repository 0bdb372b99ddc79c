# ============================================================================
# place.mk : lane placement settings
# ============================================================================

export PLACE_DENSITY     = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT   = 100

# Chains by location after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = {scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk} \
                     {scan_in[2] scan_out[2] clk} {scan_in[3] scan_out[3] clk}
