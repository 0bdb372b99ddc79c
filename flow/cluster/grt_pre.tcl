# ============================================================================
# grt_pre.tcl : core grid finished with denser M5 straps
# ============================================================================

# At 0.888 ns two trunk clock buffers and their repair buffers between M5
# straps 5.4 um apart drew the rails 2.24% down at full load (VSS, top run
# C6), the only point over the 2.0% share. The M5 straps stand 2.7 um apart
# from here on. The grid is built again only now, over the placement and
# the tree, because the placer reads the grid: built so at the floorplan,
# the denser M5 moved the placement and the tree, and the top lost 200 ps
# at global route (run C8). No cell or clock wire uses M5 yet, and M5 carries
# 14% of the top's signal demand.
set ::env(CLUSTER_M5_PITCH) 2.7
source $::env(CLUSTER_FLOW)/pdn.tcl
pdngen -ripup
pdngen
