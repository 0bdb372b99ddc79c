# ============================================================================
# lane_unconstrained.sdc : lane clock without port budgets
# ============================================================================

# Deliberate fault: ports and their register paths are left untimed
create_clock -name clk -period 941 [get_ports clk]
