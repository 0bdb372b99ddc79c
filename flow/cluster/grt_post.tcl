# ============================================================================
# grt_post.tcl : repair at the global route's parasitics
# ============================================================================

# The flow's own repair here would time the paths from scan_en. It is
# skipped, and the same repair runs as after the tree.
estimate_parasitics -global_routing

# Clock tree on the global route's wires
# The tree stands as the tree stage left it. Its skew on these wires is
# reported ahead of the repair, since a tree that came apart here would show
# in every class of path.
report_clock_skew -digits 1
repair_design_helper

source $::env(CLUSTER_FLOW)/repair_modes.tcl

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide

# ----------------------------------------------------------------------------
# Reports, functional mode
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set report $::env(REPORTS_DIR)/5_grt_timing.rpt
report_worst_slack -max -digits 1                                      >  $report
report_tns -digits 1                                                   >> $report
report_worst_slack -min -digits 1                                      >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators   >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 \
    -fields {slew capacitance fanout}                                  >> $report
report_checks -path_delay max -group_path_count 100 -format end        >> $report
report_checks -path_delay min -group_path_count 20 -format end         >> $report
unset_case_analysis [get_ports scan_en]
