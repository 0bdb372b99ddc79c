# ============================================================================
# clock_rules.tcl : routing rule and length of each routed clock net
# ============================================================================

read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Rules in the database
# ----------------------------------------------------------------------------
foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        puts [format "CASE_RULE %s %s width %.3f of %.3f spacing %.3f of %.3f" [$rule getName] [$layer getName] \
                  [expr {[$layer_rule getWidth] / double($unit)}] [expr {[$layer getWidth] / double($unit)}] \
                  [expr {[$layer_rule getSpacing] / double($unit)}] [expr {[$layer getSpacing] / double($unit)}]]
    }
}

# ----------------------------------------------------------------------------
# Clock nets by level
# ----------------------------------------------------------------------------
# A net is above the leaves when every load is the input of a buffer or the
# clock pin of a clock gate. Its bound is the one of the global route's hook.
proc clock_cell_pin {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    expr {([string match BUF* $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")}
}

set counts [dict create]
set over {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set upper 1
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm isInputSignal]} {
            incr loads
            if {![clock_cell_pin $iterm]} {
                set upper 0
            }
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$loads == 0 || [llength $xs] < 2} {
        continue
    }
    set level [expr {$upper ? "upper" : "leaf"}]
    set rule  [$net getNonDefaultRule]
    set rule  [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    dict incr counts "$level $rule"
    if {$upper && $rule eq "default"} {
        set driver [$net getFirstOutput]
        set load   [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        puts "CASE_UPPER_DEFAULT [$net getName] [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]\
              [[$load getInst] getName] [[[$load getInst] getMaster] getName]"
    }

    # Cells of the tree farther apart than the builder's distance
    set driver [$net getFirstOutput]
    if {$upper && $driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] load_x load_y
            set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($unit)}]
            if {$distance > 80.0} {
                puts [format "CASE_FAR %s %s to %s %.1f um" [$net getName] [[$driver getInst] getName] \
                          [[$iterm getInst] getName] $distance]
            }
        }
    }

    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
    set bound [expr {1.3 * $span * max(1.0, 0.35 * sqrt([llength $xs])) + 10.0}]
    set wire  [$net getWire]
    if {$wire eq "NULL"} {
        puts "CASE_UNROUTED [$net getName]"
        continue
    }
    set length [expr {[$wire getLength] / double($unit)}]
    if {$length > $bound} {
        lappend over [list [$net getName] $length $bound]
    }
}
dict for {key count} $counts {
    puts "CASE_NETS $key $count"
}
set over [lsort -real -decreasing -index 1 $over]
puts "CASE_OVER_BOUND [llength $over]"
foreach item [lrange $over 0 9] {
    puts [format "CASE_LONG %s routed %.1f um bound %.1f um" {*}$item]
}
puts "CASE DONE"
