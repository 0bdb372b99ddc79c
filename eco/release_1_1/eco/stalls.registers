# ============================================================================
# stalls.registers : 1.0 registers whose input logic the patch changes
# ============================================================================
# One regular expression a line, matched against register names. New
# registers are found by name and need no line. Sign-off's equivalence of
# the ECO netlist with the patched RTL shows that nothing is missing.

# Ring response data, whose read select gains STALLS at 0x1D
^u_ring_node\.ring_out_data\[([0-9]|1[0-5])\]
