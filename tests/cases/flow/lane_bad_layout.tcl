# ============================================================================
# lane_bad_layout.tcl : placed lane with a turned bank and an open supply
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
set block [ord::get_db_block]

# Deliberate faults: one bank turned R180, one tap cell's VDD pin left open,
# and one register clock pin held by a spare group's tie cell
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set clock [$inst findITerm CLK]
        set tie [$block findNet spare_00_low]
        $tie setDoNotTouch 0
        $clock disconnect
        $clock connect $tie
        break
    }
}
write_db $::env(RESULTS_DIR)/lane_bad_layout.odb
