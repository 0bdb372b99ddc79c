# ============================================================================
# clock_latency.tcl : clock arrival at every sequential clock pin
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries, layout and wires
# ----------------------------------------------------------------------------
source $::env(CASE_PLATFORM)/liberty_suppressions.tcl
foreach library $::env(CASE_LIBS) {
    read_liberty $library
}
read_db $::env(CASE_DATABASE)

# A database straight from the router has no SPEF of its own, so its wires
# are extracted here with the flow's rules. The timer sees an extraction
# only once it is written and read back.
set spef $::env(CASE_SPEF)
if {$spef eq ""} {
    extract_parasitics -ext_model_file $::env(CASE_PLATFORM)/rcx_patterns.rules
    set spef $::env(CASE_OUT).spef
    write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(CASE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Arrival at each clock pin
# ----------------------------------------------------------------------------
# Registers and macros from the timer, lane clock pins by name. The late
# rising arrival is the one that setup and the tree builder's balance use.
set out [open $::env(CASE_OUT) w]
set count 0
set pins [all_registers -clock_pins]
foreach pin [get_pins -quiet u_lane*/clk] {
    lappend pins $pin
}
set seen [dict create]
foreach pin $pins {
    if {[dict exists $seen [get_full_name $pin]]} {
        continue
    }
    dict set seen [get_full_name $pin] 1
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
    }
    puts $out [format "%s %.2f" [get_full_name $pin] $arrival]
    incr count
}
close $out

# Repair buffers and the pins that each one drives
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match clock_leaf* [$inst getName]] && ![string match clock_split* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[[[$iterm getInst] getMaster] getName]"
        }
    }
    # Distance from the driver of its input, whose wire it ends
    set reach -1
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            lassign [$inst getLocation] x y
            set reach [format %.1f [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]]
        }
    }
    set slew [format %.1f [get_property [get_pins [$inst getName]/A] slew_max]]
    puts "LATENCY_BUFFER [$inst getName] [[$inst getMaster] getName] $reach $slew [join $loads ,]"
}
# Spare cells, which must keep their places
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts "LATENCY_SPARE [$inst getName] $x $y [$inst getPlacementStatus]"
    }
}
puts "LATENCY_COUNT $count"
puts "LATENCY DONE"
