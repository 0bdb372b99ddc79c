# ============================================================================
# grt_post.tcl : lane repair at the global route's parasitics
# ============================================================================

estimate_parasitics -global_routing
repair_design_helper

# Setup, then hold with the delay cells
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >  $::env(REPORTS_DIR)/5_grt_timing.rpt
report_tns -digits 1              >> $::env(REPORTS_DIR)/5_grt_timing.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/5_grt_timing.rpt
