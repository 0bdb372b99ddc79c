# ============================================================================
# route.mk : lane routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Repair at the global route's parasitics runs in the hook, so that its
# hold repair may use the delay cells. Detailed routing starts only from a
# global route without overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(LANE_FLOW)/grt_post.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Signals on M2 to M6, clocks from M4, as in the floorplan settings
export DETAILED_ROUTE_END_ITERATION  = 64
export MAX_REPAIR_ANTENNAS_ITER_GRT  = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 5
