# ============================================================================
# repair_view.tcl : clock arrivals as the top's repair stage sees them
# ============================================================================

# The routed database before the repair stage is timed on its extraction,
# then the stage's clock repair is run on it in memory, as flow/cluster/eco.tcl
# runs it before its hold-buffer removal. Nothing is written back.
source $::env(CASE_PLATFORM)/liberty_suppressions.tcl
foreach library $::env(CASE_LIBS) {
    read_liberty $library
}
read_db $::env(CASE_DATABASE)
read_spef $::env(CASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CASE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CASE_SPEF)

foreach pin $::env(CASE_PINS) {
    puts [format "VIEW before %s %.1f" $pin [get_property [get_pins $pin] arrival_max_rise]]
}

source $::env(PROJECT_ROOT)/flow/common/clock_leaves.tcl
repair_clock_leaves $::env(CLOCK_LEAF_SLEW)

# The changed clock nets have no wires here until the stage routes them
foreach pin $::env(CASE_PINS) {
    puts [format "VIEW repaired %s %.1f" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
puts "VIEW DONE"
