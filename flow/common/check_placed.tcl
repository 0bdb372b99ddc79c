# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed block
# ============================================================================

# Fails on a name in the SDC that matches nothing, an unconstrained endpoint
# or port, a macro that is misplaced or overlaps another, and a supply pin or
# grid shape that is not joined. The SDC of one mode is read in each session.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every query of the SDC must find something
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found]} {
            fault "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::checked_$query $query
}

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/check_setup.[file rootname [file tail $::env(CHECK_SDC)]].rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $report

# A spare flop's clock pin is held by its group's tie cell, so the timer
# lists it as unclocked. That list passes only if every pin on it is such a
# spare flop's.
proc spare_clock {block pin} {
    if {![regexp {^(spare_[0-9]+)_flop/CLK$} $pin -> prefix]} {
        return 0
    }
    set net [[[$block findInst ${prefix}_flop] findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getName] ne "${prefix}_low"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set file [open $report]
set unclocked {}
set listing 0
foreach line [split [read $file] \n] {
    if {[regexp -nocase {unclocked register/latch pin} $line]} {
        set listing 1
        set heading $line
        continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
        if {![spare_clock $block $pin]} {
            lappend unclocked $pin
        }
        continue
    }
    set listing 0
    if {[regexp -nocase {warning|there (is|are) [1-9]} $line]} {
        fault "check_setup: $line"
    }
}
close $file
if {[llength $unclocked] > 0} {
    fault "check_setup: $heading, [llength $unclocked] of them no spare flop's: [lrange $unclocked 0 4]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Inside the core, on the grid, turned R0 or MY only (pins on the M4 edge
# face west or east), fixed, and clear of each other
set core   [$block getCoreArea]
set grid   [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] ni {R0 MY}} {
        fault "macro $name is turned [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fault "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name xl yl xh yh
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $j] other ox1 oy1 ox2 oy2
        if {$xl < $ox2 && $ox1 < $xh && $yl < $oy2 && $oy1 < $yh} {
            fault "macros $name and $other overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    fault "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                incr open_pins
                if {$open_pins <= 10} {
                    fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not joined"
                }
            }
        }
    }
}
if {$open_pins > 10} {
    fault "[expr {$open_pins - 10}] more supply pins are not joined"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault "grid of $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $faults]} {
    puts "CHECK FAIL: [llength $faults] faults in [file tail $::env(CHECK_SDC)]"
    exit 1
}
puts "CHECK PASS: [file tail $::env(CHECK_SDC)]"
