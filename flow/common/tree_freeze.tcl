# ============================================================================
# tree_freeze.tcl : clock cells fixed once the tree stage ends
# ============================================================================

# Every buffer, inverter and clock gate that a clock port reaches through
# buffers, inverters and clock gates is set FIRM (FIXED in DEF) and
# dont_touch, so that later placement, repair and routing steps can neither
# move, resize nor remove it.
proc clock_cell_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
    }
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
        return [list [$inst findITerm A] [$inst findITerm Y]]
    }
    return {}
}

proc freeze_clock_tree {ports} {
    set block [ord::get_db_block]
    set frozen [dict create]
    set nets {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 1010 "tree_freeze: no net on clock port $name"
        }
        lappend nets [$bterm getNet]
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                lassign [clock_cell_input $inst] input output
                if {$input eq "" || [[$input getMTerm] getName] ne [[$iterm getMTerm] getName]
                    || [dict exists $frozen [$inst getName]]} {
                    continue
                }
                dict set frozen [$inst getName] [[$inst getMaster] getName]
                $inst setPlacementStatus FIRM
                $inst setDoNotTouch 1
                if {[$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    set counts [dict create]
    dict for {name master} $frozen {
        dict incr counts [lindex [split $master _] 0]
    }
    utl::info FLW 1011 "tree_freeze: [dict size $frozen] clock cells fixed and dont_touch ([join [lsort [dict keys $counts]] {, }])"
    dict for {master count} $counts {
        utl::info FLW 1012 [format "tree_freeze: %-10s %5d" $master $count]
    }
    return [dict size $frozen]
}
