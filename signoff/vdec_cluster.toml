# ============================================================================
# vdec_cluster.toml : cluster top sign-off configuration
# ============================================================================

include = ["signoff/vdec_cluster.limits.toml", "signoff/vdec_cluster.bumps.toml"]
design  = "designs/vdec_cluster.json"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/vdec_cluster/vdec_cluster.v"

[[mode]]
name = "func"
sdc  = ["constraints/vdec_cluster.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/vdec_cluster.scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's models of these SRAMs have the wrong ports or OR each write into
# the old word, so the project's own models stand in for them
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The lanes' memories, simulated inside the lanes' RTL by the bench
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The abstract of the lane's floorplan stands in until the lane is hardened
[[macro]]
name = "vdec_lane"
lef  = "build/cluster/lane/vdec_lane.lef"
