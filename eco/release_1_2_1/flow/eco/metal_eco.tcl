# ============================================================================
# metal_eco.tcl : patch mapped onto spare cells, rerouted in metal
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_1_fill.sdc

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_eco.rpt w]

# Start of every cell
set start [dict create]
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getOrient]]
}

# Pins of every net, to find the nets that the mapping changes
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}

# Incremental routing session
# New wires keep to the lower layers, so that every mask above them is
# reused. Nets whose pins stay keep their wires.
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
source $::env(ECO_ROUTE_HOOK)
eco_route_open

# Mapping
set mapping [open $::env(ECO_MAP)]
set connections {}
while {[gets $mapping line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3} {
        utl::error FLW 970 "eco: mapping line not understood: $line"
    }
    lappend connections $line
}
close $mapping

set used_spares [dict create]
foreach connection $connections {
    lassign $connection inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 972 "eco: $inst_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    if {[string match spare_* $inst_name]} {
        dict set used_spares $inst_name 1
    }
    puts $report "connect $inst_name/$pin_name [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}

# A used spare cell reads no tie net, and an unused one reads nothing else
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set tied [expr {$net ne "NULL" && [string match spare_*_low [$net getName]]}]
        if {[dict exists $used_spares $name] && $tied} {
            utl::error FLW 973 "eco: used spare $name/[[$iterm getMTerm] getName] is still tied"
        }
        if {![dict exists $used_spares $name] && !$tied} {
            utl::error FLW 974 "eco: unused spare $name/[[$iterm getMTerm] getName] is not tied"
        }
    }
}

# Nets whose pins changed
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend changed $name
    }
}
foreach name [dict keys $start_pins] {
    if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 976 "eco: net $name is gone"
    }
}
# Each changed net keeps one driver and a load
foreach name $changed {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads + [llength [$net getBTerms]] < 1} {
        utl::error FLW 975 "eco: net $name has $drivers drivers and $loads loads"
    }
}
puts $report "nets with changed pins: [llength $changed]"
puts $report "  [join [lsort $changed] "\n  "]"
puts $report "spare cells used: [dict size $used_spares]"
puts $report "  [join [lsort [dict keys $used_spares]] "\n  "]"

# Route the changed nets
set result [eco_route_changed]
puts $report "route: $result"
if {[dict get $result violations] != 0 || [dict get $result overflow] != 0} {
    utl::error FLW 977 "eco: routing left [dict get $result violations] violations and [dict get $result overflow] overflow"
}

# Cells as they were
set differences 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name]} {
        puts $report "added $name"
        incr differences
    } elseif {[dict get $start $name] ne $now} {
        puts $report "changed $name: [dict get $start $name] -> $now"
        incr differences
    }
}
if {[dict size $start] != [llength [$block getInsts]]} {
    incr differences
    puts $report "cells: [dict size $start] at the start, [llength [$block getInsts]] now"
}
if {$differences} {
    utl::error FLW 978 "eco: $differences cells were added, removed, moved or resized"
}
puts $report "cells added, removed, moved or resized: 0"

foreach name [dict keys $used_spares] {
    [$block findInst $name] setDoNotTouch 1
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_1_fill.def
