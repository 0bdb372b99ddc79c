# ============================================================================
# vdec_cluster.func.sdc : cluster top, functional mode
# ============================================================================

source constraints/vdec_cluster.budgets.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional mode. The layout flow reads the budget file
# alone, so that scan_en gets a buffer tree and shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
