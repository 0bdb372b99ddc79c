# ============================================================================
# lane_timing.tcl : SS timing view of a placed lane, an estimate
# ============================================================================

# The lane's SDC drives its clock port through a buffer, whose delay the
# view counts into every arc from and to the clock (about 25 ps). The view
# only serves the top's placement until the lane's own views exist.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LANE_STAGE).odb 3_place.sdc
estimate_parasitics -placement
write_timing_model -library_name vdec_lane_ss $::env(LANE_TIMING_VIEW)
