# ============================================================================
# clock_tree_edit.tcl : final database with one clock cell changed
# ============================================================================

read_db $::env(CASE_DATABASE)

# The flow marks every clock cell dont_touch and FIRM once its tree is built
foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc clock_net {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? $net : ""}]
}

# Busiest clock buffer, and the first clock gate by name
set buffer ""
set loads  0
set gate   ""
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {[string match BUF* $master] && [clock_net [$instance findITerm Y]] ne ""} {
        set count [llength [[[$instance findITerm Y] getNet] getITerms]]
        if {$count > $loads} {
            set buffer $instance
            set loads  $count
        }
    }
    if {[string match ICG* $master] && [clock_net [$instance findITerm CLK]] ne ""} {
        if {$gate eq "" || [string compare [$instance getName] [$gate getName]] < 0} {
            set gate $instance
        }
    }
}
if {$buffer eq "" || $gate eq ""} {
    error "clock_tree_edit: no clock buffer or no clock gate on a clock net"
}

switch $::env(CASE_EDIT) {
    insert {
        # New buffer between the gate's CLK and the net that fed it, placed
        # on the gate
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set added [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] case_clock_buffer]
        set added_net [odb::dbNet_create $block case_clock_net]
        $added_net setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $added_net
        [$added findITerm A] connect $net
        [$added findITerm Y] connect $added_net
        lassign [$gate getLocation] x y
        $added setLocation $x $y
        $added setPlacementStatus PLACED
        puts "CASE_CELL case_clock_buffer ahead of [$gate getName]"
    }
    move {
        lassign [$buffer getLocation] x y
        $buffer setLocation [expr {$x + 2 * $units}] $y
        puts "CASE_CELL [$buffer getName] moved 2 um in x"
    }
    resize {
        set from [[$buffer getMaster] getName]
        set to [expr {[string match BUFx4_* $from] ? "BUFx8_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
        $buffer swapMaster [[ord::get_db] findMaster $to]
        puts "CASE_CELL [$buffer getName] from $from to $to"
    }
    default {
        error "clock_tree_edit: CASE_EDIT is insert, move or resize"
    }
}
write_db $::env(CASE_OUT)
puts "CASE DONE"
