# ============================================================================
# weak_clock_buffer.tcl : routed lane with its busiest clock buffer weakened
# ============================================================================

read_db $::env(CASE_DATABASE)

# The flow marks every clock cell dont_touch once its tree is built
foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
}
set block [ord::get_db_block]

# Busiest clock buffer
set chosen ""
set loads  0
foreach instance [$block getInsts] {
    if {![string match BUF* [[$instance getMaster] getName]]} {
        continue
    }
    set net [[$instance findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    if {[llength [$net getITerms]] - 1 > $loads} {
        set chosen $instance
        set loads  [expr {[llength [$net getITerms]] - 1}]
    }
}
if {$chosen eq ""} {
    error "weak_clock_buffer: no buffer drives a clock net"
}

# Swapped to the kit's smallest regular-threshold buffer; the nets stay as
# they are, so the routed lane's SPEF still fits
set weakest [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "CASE_BUFFER [$chosen getName] [[$chosen getMaster] getName] $loads"
$chosen swapMaster $weakest
write_db $::env(CASE_OUT)
puts "CASE DONE"
