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
def   = "build/cluster/results/asap7/vdec_cluster/base/6_final.def"
gds   = "build/cluster/results/asap7/vdec_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vdec_cluster.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/vdec_cluster.scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The locked limits give the functional budgets. Every port is driven by a
# neighbouring block's BUFx4 and loaded with 5 fF in both modes, and has
# 40% of the 10 ns shift period each way in scan shift.
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the lanes' chains onto the ports are stitched after the floorplan and the first placement; the RTL ties scan_out low"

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

# The hardened lane, by its own routed views
[[macro]]
name = "vdec_lane"
lef  = "build/lane/views/vdec_lane.lef"
gds  = "build/lane/results/asap7/vdec_lane/base/6_final.gds"
lib  = { slow = "build/lane/views/vdec_lane_ss.lib", typical = "build/lane/views/vdec_lane_tt.lib", fast = "build/lane/views/vdec_lane_ff.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The bump pads' feed points come from the included bump file
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "vdec_ring_node"
text   = ["default: begin"]
reason = "the ring side's copy_state holds three codes in two bits, reset and every transition load one of them, so no input reaches the arm of the fourth code"
