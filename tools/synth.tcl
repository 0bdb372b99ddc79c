# ============================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ============================================================================
# Run from the project root as: gatesyn tools/synth.tcl
# Inputs come from the environment that tools/tools.mk sets.

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sdc_file   $::env(SYNTH_SDC)
set rtl_files  $::env(SYNTH_FILES)
set cell_libs  $::env(SYNTH_CELL_LIBS)
set macro_libs $::env(SYNTH_MACRO_LIBS)
set lefs       $::env(SYNTH_LEFS)
set boxes      [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first, since the first library sets the units (ps, fF)
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs
read_lef {*}$lefs

# Barred cells
# DFFHQx4 and the other flops without a scan twin, the falling-edge and
# asynchronous flops, and the scan flops, which are put in after the
# floorplan. The thin x1p and xp cells are barred as in the layout.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl_files

# Registers keep their names, so that sign-off's RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Enables of register groups become ICG cells behind the instantiated gates.
# Their test enable is tied low here and joined to scan_en with the scan flops.
if {$::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4
}

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages
write_hints $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/$top.v
report_results                  > $out_dir/results.rpt
report_cell_usage               > $out_dir/cells.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_checks -path_count 20    > $out_dir/paths.rpt
report_results
