# ============================================================================
# repair_modes.tcl : setup and hold repair with scan_en left free
# ============================================================================

# The budget file leaves scan_en free, so that the ICGs pass the clock and
# the shift paths get hold repair beside the functional ones. The paths from
# scan_en itself are taken out of this session alone. Timed from the port,
# its 14,000 enable pins meet the whole spread of the tree in hold and the
# functional period in setup, and hold repair would delay the enable by
# nanoseconds. Neither sign-off mode times them, since both hold scan_en at
# a constant.
set_false_path -from [get_ports scan_en]

# In this session scan_en is free, so the AND gates that block the lanes'
# scan paths in the functional mode pass them, and the timer would hold
# these paths, which run 250 to 650 um from the west strip to the lanes, to
# the functional period. Only the shift mode uses them, at 10 ns, so their
# setup is left out here; their hold is repaired.
set lane_scan [get_pins -of_objects [get_cells u_lane*] -filter {name =~ scan_in* || name =~ scan_out*}]
set_false_path -setup -through $lane_scan

# Hold repair alone may use the delay cells that the settings name
repair_timing_helper -setup
set delay_cells [string trim $::env(HOLD_DELAY_CELLS)]
if {$delay_cells ne ""} {
    unset_dont_use [get_lib_cells $delay_cells]
}
repair_timing_helper -hold
if {$delay_cells ne ""} {
    set_dont_use [get_lib_cells $delay_cells]
}

# The exceptions must not reach the saved constraints
unset_path_exceptions -from [get_ports scan_en]
unset_path_exceptions -setup -through $lane_scan
