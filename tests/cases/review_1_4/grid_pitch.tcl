# ============================================================================
# grid_pitch.tcl : pitch of the core's M5 supply straps
# ============================================================================

read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

foreach name {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            if {[$box getDY] > [$box getDX]} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set centres [lsort -integer -unique $centres]
    set steps [dict create]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
        dict incr steps [format %.3f [expr {($right - $left) / double($unit)}]]
    }
    set widest 0.0
    dict for {step count} $steps {
        set widest [expr {max($widest, $step)}]
    }
    set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
    puts [format "CASE_M5 %s %d straps, usual step %s um, widest gap %.3f um" $name [llength $centres] $common $widest]
}
puts "CASE DONE"
