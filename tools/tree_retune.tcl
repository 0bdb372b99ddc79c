# ============================================================================
# tree_retune.tcl : clock tree evened out on present wires
# ============================================================================

# The router's own retuning of a built tree, bounded by the tree's skew limit
repair_clock_tree -max_skew 30
