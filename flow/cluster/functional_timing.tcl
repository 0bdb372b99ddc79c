# ============================================================================
# functional_timing.tcl : scan enable held off for placement timing
# ============================================================================

# The budget file leaves scan_en free, so that its fanout of every scan flop
# is buffered by the electrical repair. Timed at the functional period, its
# 17,000 enable pins would take the placer's weights and the repair's time,
# although sign-off holds scan_en at a constant in both modes. It is held at
# 0 here, as in the functional mode, for global placement and the repair
# of setup after it.
set_case_analysis 0 [get_ports scan_en]
