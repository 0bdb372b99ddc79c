# ============================================================================
# power_table.tcl : cell power by level and group for one run
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------------
# Parasitics and activity
# ----------------------------------------------------------------------------
# Each lane instance takes the lane's own extraction under its path
if {$::env(POWER_SPEF_TOP) ne ""} {
    read_spef $::env(POWER_SPEF_TOP)
}
if {$::env(POWER_SPEF_LANE) ne ""} {
    foreach lane $::env(POWER_LANES) {
        read_spef -path $lane $::env(POWER_SPEF_LANE)
    }
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period]"
}

# ----------------------------------------------------------------------------
# Cells by level and group
# ----------------------------------------------------------------------------
# The groups are those of report_power: macros first, then cells whose every
# output is on a clock network, then registers, then the rest.
set levels [concat top $::env(POWER_LANES)]
set sets [dict create]
foreach level $levels {
    foreach group {clock sequential combinational macro} {
        dict set sets [list $level $group] {}
    }
}

foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set name  [string map {\\ ""} [get_full_name $cell]]
    set level top
    foreach lane $::env(POWER_LANES) {
        if {[string first "$lane/" $name] == 0} {
            set level $lane
            break
        }
    }

    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set group macro
    } else {
        set group clock
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[get_property $pin clocks] eq ""} {
                set group [expr {[get_property $cell is_sequential] ? "sequential" : "combinational"}]
                break
            }
        }
    }
    dict lappend sets [list $level $group] $cell
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set index 0
foreach level $levels {
    foreach group {clock sequential combinational macro} {
        set cells [dict get $sets [list $level $group]]
        set file $::env(POWER_OUT).$index.$group.json
        report_power -instances $cells -format json -digits 6 > $file
        puts "POWER_SET $index $level $group [llength $cells] $file"
    }
    incr index
}
report_power -format json -digits 6 > $::env(POWER_OUT).groups.json
report_activity_annotation > $::env(POWER_OUT).annotation
puts "POWER_TABLE DONE"
