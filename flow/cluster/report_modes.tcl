# ============================================================================
# report_modes.tcl : placed cluster timing in each sign-off mode
# ============================================================================

# The flow places against the budget file alone, in which scan_en is free
# and its 17,000 scan enable pins are timed at the functional period. Each
# sign-off mode is read here with its own case analysis.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 3_place.sdc

set reports $::env(REPORTS_DIR)
foreach mode {func scan_shift} {
    read_sdc $::env(PROJECT_ROOT)/constraints/vdec_cluster.$mode.sdc
    estimate_parasitics -placement
    set out $reports/3_placed_$mode.rpt
    report_wns > $out
    report_tns >> $out
    report_worst_slack -min >> $out
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $out
    report_checks -path_delay max -group_path_count 300 -format end > $reports/3_placed_${mode}_ends.rpt
    utl::info FLW 961 "report_modes: $mode [exec head -2 $out]"
}
