# ============================================================================
# sink_positions.tcl : place of every clock sink and its leaf driver
# ============================================================================

read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    set driver [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            continue
        }
        lassign [$inst getLocation] x y
        puts [format "CASE_SINK %s/%s %s %.3f %.3f %s" [$inst getName] [[$iterm getMTerm] getName] $driver \
                  [expr {$x / double($unit)}] [expr {$y / double($unit)}] [$inst getPlacementStatus]]
    }
}
puts "CASE DONE"
