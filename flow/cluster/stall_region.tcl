# ============================================================================
# stall_region.tcl : stall counter kept by the output's ready pin
# ============================================================================

# The stall counter's registers and their clock gates count while
# m_axis_tready is low. Left to the placer they sat about 300 um from the
# pin, by the ring's status registers, and the ready input reached their
# gates' enables 7 ps late at SS (top run P6). They are held to a region
# 40 um wide above the pin.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set pin   [[lindex [[$block findBTerm m_axis_tready] getBPins] 0] getBBox]
set core  [$block getCoreArea]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set region [odb::dbRegion_create $block stall_counter]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$pin_x - 20 * $unit}] [$core yMin] \
    [expr {$pin_x + 20 * $unit}] [expr {[$core yMin] + 30 * $unit}]
set group [odb::dbGroup_create $region stall_counter]
set members 0
foreach inst [$block getInsts] {
    if {![regexp {^u_config_copy\.(stalls|low_full)} [$inst getName]]} {
        continue
    }
    $group addInst $inst
    incr members
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
        && [[$driver getInst] getGroup] eq "NULL"} {
        $group addInst [$driver getInst]
        incr members
    }
}
if {$members == 0} {
    utl::error FLW 1018 "stall_region: no stall counter register found"
}
utl::info FLW 1019 "stall_region: $members registers and clock gates held within 20 um of m_axis_tready"
