# ============================================================================
# open_gate_clock.tcl : routed top with one drain's clock gate left unclocked
# ============================================================================

read_db $::env(CASE_DATABASE)

# The flow marks every clock cell dont_touch once its tree is built
foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
}
set block [ord::get_db_block]

# Drain clock gate, found by its name without the escapes
set wanted "g_lane\[$::env(CASE_LANE)\].u_drain.u_gate.u_icg"
set gate ""
foreach instance [$block getInsts] {
    if {[string map {\\ ""} [$instance getName]] eq $wanted} {
        set gate $instance
        break
    }
}
if {$gate eq ""} {
    error "open_gate_clock: no instance $wanted"
}

# Only the CLK pin is taken off its net; the wires stay, so the SPEF still
# names the pin on that net
set clock_pin [$gate findITerm CLK]
puts "CASE_GATE $wanted [[$clock_pin getNet] getName]"
$clock_pin disconnect
write_db $::env(CASE_OUT)
puts "CASE DONE"
