# ============================================================================
# sram_gate_nets.tcl : clock net ahead of each SRAM clock gate
# ============================================================================

read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# SRAM clock gates by the SRAM pin they drive
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match vdec_lane* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set gate  [$driver getInst]
        set net   [[$gate findITerm CLK] getNet]
        set above [[$net getFirstOutput] getInst]
        lassign [$gate getLocation] gate_x gate_y
        lassign [$above getLocation] above_x above_y
        set distance [expr {(abs($gate_x - $above_x) + abs($gate_y - $above_y)) / double($unit)}]
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? -1 : [$wire getLength] / double($unit)}]
        set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
        puts [format "CASE_SRAM_GATE %s/%s gate %s driver %s (%s) %.1f um away, net %s routed %.1f um, %d loads" \
                  [$inst getName] [[$iterm getMTerm] getName] [$gate getName] [$above getName] \
                  [[$above getMaster] getName] $distance [$net getName] $length $loads]
        incr count
    }
}
puts "CASE_SRAM_GATES $count"
puts "CASE DONE"
