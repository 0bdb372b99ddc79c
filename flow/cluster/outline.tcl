# ============================================================================
# outline.tcl : cluster die and core from the lane's size
# ============================================================================

source $::env(CLUSTER_FLOW)/geometry.tcl

set plan [cluster_plan]
set ::env(DIE_AREA)  [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]
utl::info FLW 930 "outline: die $::env(DIE_AREA), core $::env(CORE_AREA), lane [dict get $plan lane_size]"
