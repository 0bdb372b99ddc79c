# ============================================================================
# stall_gates.tcl : stall counter region and the clock of its gates
# ============================================================================

read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

set region [$block findRegion stall_counter]
if {$region eq "NULL"} {
    puts "CASE_NO_REGION"
    puts "CASE DONE"
    return
}
foreach box [$region getBoundaries] {
    puts [format "CASE_BOX %.1f %.1f %.1f %.1f" [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
              [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}
set box [lindex [$region getBoundaries] 0]

set outside 0
set members 0
foreach inst [[$block findGroup stall_counter] getInsts] {
    incr members
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        incr outside
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net    [[$inst findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set wire [$net getWire]
    puts [format "CASE_GATE %s %s driven by %s (%s) %.1f um away, %d pins on its net, routed %.1f um" \
              [$inst getName] [[$inst getMaster] getName] [$driver getName] [[$driver getMaster] getName] \
              [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($unit)}] [llength [$net getITerms]] \
              [expr {$wire eq "NULL" ? -1 : [$wire getLength] / double($unit)}]]
}
puts "CASE_MEMBERS $members outside $outside"

# Stall counter registers, by the names the region takes
set registers 0
set grouped 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![regexp {^u_config_copy\.(stalls|low_full)} [$inst getName]]} {
        continue
    }
    incr registers
    if {[$inst getGroup] ne "NULL"} {
        incr grouped
    }
    lassign [$inst getLocation] x y
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set farthest [expr {max($farthest, ($dx + $dy) / double($unit))}]
}
puts [format "CASE_REGISTERS %d, %d in the group, farthest %.1f um outside the region" $registers $grouped $farthest]
puts "CASE DONE"
