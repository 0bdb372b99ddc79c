# ============================================================================
# model_timing.tcl : port slacks of the routed top or of its model
# ============================================================================

foreach library $::env(MODEL_LIBS) {
    read_liberty $library
}
foreach netlist $::env(MODEL_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(MODEL_TOP)
if {$::env(MODEL_SPEF) ne ""} {
    read_spef $::env(MODEL_SPEF)
}
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Worst setup and hold slack through each port, or none
foreach name $::env(MODEL_PORTS) {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set found [find_timing_paths -path_delay $delay $side $port]
        lappend slacks [expr {[llength $found] ? [format %.2f [get_property [lindex $found 0] slack]] : "none"}]
    }
    puts "MODEL_PORT $name [join $slacks]"
}
puts "MODEL DONE"
