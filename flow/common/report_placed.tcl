# ============================================================================
# report_placed.tcl : timing, area and views of the placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set name    $::env(DESIGN_NAME)
set out_dir [file dirname [file dirname [file dirname [file dirname $::env(RESULTS_DIR)]]]]

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------
report_wns                                            >  $reports/3_placed_timing.rpt
report_tns                                            >> $reports/3_placed_timing.rpt
report_checks -path_delay max -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 1      >> $reports/3_placed_timing.rpt
report_checks -path_delay max -group_path_count 200 \
    -format end                                       >  $reports/3_placed_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                      >  $reports/3_placed_electrical.rpt

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
report_design_area                                    >  $reports/3_placed_area.rpt
report_cell_usage -verbose                            >> $reports/3_placed_area.rpt

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_def     $out_dir/$name.placed.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$name.placed.v
