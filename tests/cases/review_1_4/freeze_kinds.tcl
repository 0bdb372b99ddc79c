# ============================================================================
# freeze_kinds.tcl : tree freeze on a clock path through a delay cell
# ============================================================================

read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/tree_freeze.tcl

# Released tree
set cells 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        incr cells
    }
}
puts "CASE_RELEASED $cells"

# One leaf buffer becomes a delay cell, as a hold repair on a clock pin would
set leaf [$block findInst $::env(CASE_LEAF)]
set master [[$leaf getMaster] getName]
$leaf swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
puts "CASE_SWAPPED [$leaf getName] $master to [[$leaf getMaster] getName]"

freeze_clock_tree {clk ring_clk}
puts "CASE_LEAF [$leaf getName] dont_touch [$leaf isDoNotTouch] status [$leaf getPlacementStatus]"
puts "CASE DONE"
