# ============================================================================
# place_dp_pre.tcl : partial blockages off before detailed placement
# ============================================================================

# The south band's partial blockages under the back-to-back banks
# (floorplan.tcl) hold the global placement's density there. Detailed
# placement takes every blockage as closed to cells, and the band's tap
# and spare cells stand in them, so the partial ones are removed once the
# global placement has spread the cells.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
utl::info FLW 1040 "place_dp_pre: $removed partial placement blockages removed"
