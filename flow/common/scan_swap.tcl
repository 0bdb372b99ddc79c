# ============================================================================
# scan_swap.tcl : replace each flip-flop by its scan twin
# ============================================================================

# Every DFFHQNxN becomes SDFHxN of the same threshold voltage. Both have only
# QN, so the stored value keeps its polarity. SE is tied to scan_en and SI is
# left open for the stitch after the first global placement.

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_swap: the design has no scan_en net"
}

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} {
        utl::error FLW 902 "scan_swap: no scan twin for $name"
    }

    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Gates whose test enable is tied low and whose clock reaches registers are
# opened by scan_en, so that every chain shifts. Gates in front of SRAM
# macros alone stay tied.
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin  [$inst findITerm SE]
    set test_net  [$test_pin getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$test_net eq $scan_enable || $gated_net eq "NULL"} {
        continue
    }
    if {![drives_registers $gated_net]} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr opened
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set tie_net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set tie_net [$iterm getNet]
        }
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tie_net
    }
}

utl::info FLW 903 "scan_swap: $swapped flip-flops swapped, $opened clock gates opened by scan_en"
