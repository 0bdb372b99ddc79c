# ============================================================================
# grid_drop.tcl : static drop of the placed top at its bumps
# ============================================================================

# An estimate ahead of sign-off. Cell power takes the default activity, each
# lane the power given in LANE_POWER_W, and the layers the database's
# resistance. The platform gives M8 and M9 none, so they take the
# extraction rules' values.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
read_sdc $::env(PROJECT_ROOT)/constraints/vdec_cluster.func.sdc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "vdec_lane"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(LANE_POWER_W)
    }
}

set reports $::env(REPORTS_DIR)
report_power > $reports/3_grid_power.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(RESULTS_DIR)/vdec_cluster.$net.vsrc \
        -voltage_file $reports/3_grid_$net.csv
}
