# ============================================================================
# chains.tcl : lane scan chains, then the spare cell groups
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# The groups come after the chains, which leave them out
source $::env(PROJECT_ROOT)/flow/common/spares.tcl
