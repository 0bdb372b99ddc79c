# ============================================================================
# report_final.tcl : routed top timing at one corner and mode
# ============================================================================

# One corner a session, as sign-off times them, on the final report's
# extracted parasitics. ASAP7 has one set of extraction rules, so the one
# SPEF serves every corner.
set corner $::env(REPORT_CORNER)
set mode   $::env(REPORT_MODE)
set cells  [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
set lanes  [dict create ss LANE_LIB tt LANE_LIB_TT ff LANE_LIB_FAST]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env([dict get $cells $corner]) $::env(SRAM_LIBS) $::env([dict get $lanes $corner])] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/vdec_cluster.$mode.sdc
set_propagated_clock [all_clocks]

# The SDC's set_load times the ports wrongly until the SPEF is read again
read_spef $::env(RESULTS_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $::env(REPORTS_DIR)/6_cluster_${mode}_$corner.rpt
set out [open $report w]
puts $out "mode $mode corner $corner"
close $out

report_worst_slack -max -digits 1                                         >> $report
report_tns -max -digits 1                                                 >> $report
report_worst_slack -min -digits 1                                         >> $report
report_tns -min -digits 1                                                 >> $report
report_clock_skew -digits 1                                               >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators      >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 \
    -fields {slew capacitance fanout}                                     >> $report
report_checks -path_delay min -group_path_count 5 -digits 1               >> $report
report_checks -path_delay max -group_path_count 50 -format end            >> $report
report_checks -path_delay min -group_path_count 50 -format end            >> $report
report_design_area                                                        >> $report
