# ============================================================================
# cts_pre.tcl : clock wire values and SRAM clock pins before the tree
# ============================================================================

# Clock wires
# The tree is routed on M4 and M5, which have far less resistance than the
# platform's clock wire estimate
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers. Their pins are taken off before the tree and put
# back on the same nets after it, behind the wrappers' clock gates.
#
# The placer leaves each wrapper's clock gate by its enable logic, up to
# 70 um from the SRAM, and that net gets no buffer once the pin is off. Each
# gate is therefore moved onto its SRAM's clock pin and legalized beside it.
# An SRAM clock pin takes 25 fF, which gives ICGx1 a slew of 380 ps at SS,
# so the gate is also made larger.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "fake*" [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
        set name [[$pin getMTerm] getName]
        if {![string match "*clk" $name]} continue
        set net  [$pin getNet]
        set gate [[$net getFirstOutput] getInst]
        set box  [$pin getBBox]
        $gate swapMaster $gate_master
        $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend ::sram_clock_pins $pin $net
        $pin disconnect
        puts "SRAM clock pin [$inst getName]/$name taken off [$net getName], [$gate getName] moved to it"
    }
}
detailed_placement
check_placement
