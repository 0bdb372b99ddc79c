# ============================================================================
# lane_unmatched.sdc : lane constraints with a port that does not exist
# ============================================================================

source constraints/vdec_lane.func.sdc

# Deliberate fault: no lane port has this name
set_false_path -hold -from [get_ports seg_tuser]
