# ============================================================================
# repair_modes.tcl : setup and hold repair with scan_en held per mode
# ============================================================================

# The budget file leaves scan_en free. Timed that way, its 14,000 enable
# pins meet the whole spread of the tree in hold and the functional period
# in setup, and hold repair delays the enable by nanoseconds. Neither sign-off
# mode times them, since both hold scan_en at a constant. Setup and hold are
# repaired with scan_en at 0 (functional data paths), then hold again with
# scan_en at 1 (shift paths). Shift setup has the 10 ns period and is left.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
repair_timing_helper -hold

set_case_analysis 1 [get_ports scan_en]
repair_timing_helper -hold
unset_case_analysis [get_ports scan_en]
