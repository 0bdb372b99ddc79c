# ============================================================================
# scan_chains.tcl : top chains by location, lane chains onto ports
# ============================================================================

# The top's own chains (16 to 19 on clk, 20 on ring_clk) are stitched by
# location after the first global placement. The RTL ties the lanes' scan
# inputs low and leaves their scan outputs open: lane k, chain j is joined
# here to scan_in and scan_out 4k + j.
#
# Each lane chain carries a band of the top's clk flops ahead of the lane,
# so that the 20 chains on clk hold the same number of flops. The lanes'
# chain lengths come from the lane's own scan report.
#
# The scan ports lie in the west strip, up to 650 um from a lane's scan
# pins. Each lane chain passes an AND gate with scan_en on its way in and on
# its way out, so that with scan_en low (the functional mode) the lane sees
# the same constant 0 as in the RTL and the port sees 0. The functional mode
# then has no path from a scan port into a lane or out of it, and the shift
# mode times them at its own period.

# Lane chain lengths
set lane_lengths {}
set lane_report [open $::env(LANE_SCAN_REPORT)]
foreach line [split [read $lane_report] "\n"] {
    if {[regexp {^scan_in\[([0-9]+)\]\s+scan_out\[[0-9]+\]\s+clk\s+([0-9]+)\s} $line -> chain length]} {
        dict set lane_lengths $chain $length
    }
}
close $lane_report
if {[dict size $lane_lengths] != 4} {
    utl::error FLW 956 "scan_chains: [dict size $lane_lengths] lane chains in $::env(LANE_SCAN_REPORT), not 4"
}

set chains {}
for {set port 0} {$port < 16} {incr port} {
    lappend chains [list "scan_in\[$port\]" - clk [dict get $lane_lengths [expr {$port % 4}]]]
}
set ::env(SCAN_CHAINS) [concat $chains $::env(SCAN_CHAINS)]

source $::env(COMMON_FLOW)/scan_stitch.tcl

set block [ord::get_db_block]

proc tie_off_unused {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 951 "scan_chains: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A two-input AND, A from the scan path and B from scan_en, driving a new net
proc scan_gate {block name net_a net_en} {
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    if {$master eq "NULL"} {
        utl::error FLW 955 "scan_chains: no AND2x2_ASAP7_75t_R"
    }
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net_a
    [$inst findITerm B] connect $net_en
    set out [odb::dbNet_create $block "${name}_y"]
    [$inst findITerm Y] connect $out
    return $out
}

# ----------------------------------------------------------------------------
# Lane chains
# ----------------------------------------------------------------------------
set scan_en_net [port_net $block scan_en]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vdec_lane"} {
        if {![regexp {lane\D*([0-3])\D*$} [$inst getName] -> index]} {
            utl::error FLW 952 "scan_chains: no lane number in [$inst getName]"
        }
        lappend lanes [list $index $inst]
    }
}
if {[llength $lanes] != 4} {
    utl::error FLW 953 "scan_chains: expected 4 lanes, found [llength $lanes]"
}

foreach entry [lsort -integer -index 0 $lanes] {
    lassign $entry lane inst
    for {set chain 0} {$chain < 4} {incr chain} {
        set port [expr {4 * $lane + $chain}]

        # scan_in
        set lane_in  [$inst findITerm "scan_in\[$chain\]"]
        set tie_net  [$lane_in getNet]
        if {$tie_net ne "NULL"} {
            $lane_in disconnect
        }
        set gated_in [scan_gate $block "scan_gate_in_$port" $::scan_tails(scan_in\[$port\]) $scan_en_net]
        $lane_in connect $gated_in
        tie_off_unused $tie_net

        # scan_out
        set lane_out [$inst findITerm "scan_out\[$chain\]"]
        set net [$lane_out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "lane${lane}_scan_out_$chain"]
            $lane_out connect $net
        }
        set out_term [$block findBTerm "scan_out\[$port\]"]
        set old_net  [$out_term getNet]
        if {$old_net ne "NULL"} {
            $out_term disconnect
        }
        $out_term connect [scan_gate $block "scan_gate_out_$port" $net $scan_en_net]
        tie_off_unused $old_net

        utl::info FLW 954 "scan_chains: lane $lane chain $chain on scan_in and scan_out $port"
    }
}

# ----------------------------------------------------------------------------
# Spare cell groups
# ----------------------------------------------------------------------------
source $::env(COMMON_FLOW)/spares.tcl
