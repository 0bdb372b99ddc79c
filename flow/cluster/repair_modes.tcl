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

# Setup repair goes by the worst end. The scan ports' paths through the
# lanes and the path from rst_n miss by 150 to 350 ps whatever the layout
# (the run record gives the figures), so their setup is left out here, or
# the repair stops on them and leaves the SRAM write paths behind. Sign-off
# still times them.
set lane_scan [get_pins -of_objects [get_cells u_lane*] -filter {name =~ scan_in* || name =~ scan_out*}]
set_false_path -setup -through $lane_scan
set_false_path -setup -from [get_ports rst_n]

repair_timing_helper -setup
repair_timing_helper -hold

# The exceptions must not reach the saved constraints
unset_path_exceptions -from [get_ports scan_en]
unset_path_exceptions -setup -through $lane_scan
unset_path_exceptions -setup -from [get_ports rst_n]
