# ============================================================================
# cts_pre.tcl : clock wire values and SRAM clock pins before the tree
# ============================================================================

# Clock wires
# The tree is routed on M4 to M7, which have far less resistance than the
# platform's clock wire estimate
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on the lanes' macro tree, clocked
# apart from the registers. Their pins are taken off before the tree and put
# back on the same nets after it, behind the banks' clock gates.
#
# Each gate is moved onto its SRAM's clock pin and legalized beside it, since
# the net loses its buffers once the pin is off. An SRAM clock pin takes
# 25 fF, which gives ICGx1 a slew of 380 ps at SS, so the gate is made larger.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "fake*" [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set name [[$pin getMTerm] getName]
        if {![string match "*clk" $name] || [$pin getNet] eq "NULL"} {
            continue
        }
        set net    [$pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 971 "cts_pre: [$inst getName]/$name is not driven by a clock gate"
        }
        set gate [$driver getInst]
        set box  [$pin getBBox]
        $gate swapMaster $gate_master
        $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend ::sram_clock_pins $pin $net
        $pin disconnect
        utl::info FLW 972 "cts_pre: [$inst getName]/$name off [$net getName], [$gate getName] moved to it"
    }
}
detailed_placement
check_placement
