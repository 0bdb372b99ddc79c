# ============================================================================
# power_ratios.tcl : cluster power for one bench run's activity
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each lane instance takes the lane's own extraction under its path
if {$::env(POWER_SPEF_TOP) ne ""} {
    read_spef $::env(POWER_SPEF_TOP)
}
if {$::env(POWER_SPEF_LANE) ne ""} {
    foreach lane $::env(POWER_LANES) {
        read_spef -path $lane $::env(POWER_SPEF_LANE)
    }
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period]"
}
report_power -format json -digits 6 > $::env(POWER_OUT).json
report_activity_annotation > $::env(POWER_OUT).annotation
puts "POWER DONE"
