# ============================================================================
# vdec_cluster_eco.toml : release 1.1 ECO of the cluster top
# ============================================================================

# The top's locked limits, unchanged, with the patched copy's RTL and bench
include = ["signoff/vdec_cluster.limits.toml", "signoff/vdec_cluster.bumps.toml",
           "signoff/vdec_cluster_eco.frozen.toml"]
design  = "designs/vdec_cluster_eco.json"

# The top takes several times a block's time in the timing audit and drc
patience = 3

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/eco/synth/vdec_cluster.v"
def   = "build/cluster/results/asap7/vdec_cluster/eco/6_final.def"
gds   = "build/cluster/results/asap7/vdec_cluster/eco/6_final.gds"

# ----------------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------------
# The frozen table, with every removed cell, is written by the ECO stage
# into the included file.
# Bounds from the synthesized netlists, before the first ECO run. The new
# registers' and the ring response's cones are 381 cells of the patched
# netlist (65 registers, 7 clock gates and 309 logic cells), and the 1.0
# read select that only the ring response used is 170 cells of the 1.0
# netlist. The routed 1.0 top holds 1.85 placed cells for each synthesized
# one, with its repair and hold buffers, so the added cells are bounded at
# 1.85 x 381 and the removed at 1.85 x 170, rounded up. No kept cell may move.
[[goal]]
figure = "cells_added"
max    = 710

[[goal]]
figure = "cells_removed"
max    = 330

[[goal]]
figure = "cells_moved"
max    = 0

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
reason = "scan flops, chains and the lanes' chains onto the ports, through AND gates opened by scan_en, are stitched after the floorplan and the first placement; the RTL ties scan_out low and the lanes' scan_in low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "s_axis_tuser[21]", "s_axis_tuser[22]", "s_axis_tuser[23]",
    "s_axis_tuser[24]", "s_axis_tuser[25]", "s_axis_tuser[26]",
    "s_axis_tuser[27]", "s_axis_tuser[28]", "s_axis_tuser[29]",
    "s_axis_tuser[30]", "s_axis_tuser[31]", "s_axis_tuser[48]",
    "s_axis_tuser[49]", "s_axis_tuser[50]", "s_axis_tuser[51]",
    "s_axis_tuser[52]", "s_axis_tuser[53]", "s_axis_tuser[54]",
    "s_axis_tuser[55]", "s_axis_tuser[56]", "s_axis_tuser[57]",
    "s_axis_tuser[58]", "s_axis_tuser[59]", "s_axis_tuser[60]",
    "s_axis_tuser[61]", "s_axis_tuser[62]", "s_axis_tuser[63]"
]
reason = "reserved descriptor bits 31..21 and 63..48 of s_axis_tuser, which the interface contract says are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Both resets are asynchronous at their pins and pass a two-flop sampler in
# their own domain (vdec_reset_sync) before they reach any other register
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func"]
reason = "core reset pin; u_core_reset samples it with two clk flops, and only its second stage resets the core and the lanes"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1"]
modes  = ["func"]
reason = "ring reset pin; u_ring_reset samples it with two ring_clk flops, and only its second stage resets the ring node"

[[crossing]]
scheme = "reset"
from   = ["u_ring_reset.stage2"]
modes  = ["func"]
reason = "the ring's sampled reset is ring_running on the core side, read only as a level through the two clk flops of u_config_copy.u_control_sync"

# Copy handshake, ring to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.copy_acknowledge", "u_ring_node.apply_pending"]
reason = "handshake levels of the ring node, each held until the core's request changes, sampled by the two clk flops of u_config_copy.u_control_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.copy_config"]
reason = "configuration word, loaded by the ring node when it sees the request and held until the next request; it passes the two clk flops of u_config_copy.u_config_sync, and the core takes it only once the sampled acknowledge is high, three ring cycles after the load"

# Copy handshake, core to ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_copy.copy_request"]
reason = "request level, held until the sampled acknowledge, taken by the two ring_clk flops of u_ring_node.u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config_copy.copy_status"]
reason = "status words, loaded one cycle before the request rises and unchanged while it is high; the clock of u_ring_node.u_status_sync is gated by the sampled request, and the acknowledge waits three ring cycles more, so the words are taken only once stable"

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

# ----------------------------------------------------------------------------
# Testbench probes
# ----------------------------------------------------------------------------
# The testbench once more with tb/vdec_probes.sv. Its binds hold every clock
# gate shut and every macro enable low in the idle window, let no macro clock
# edge pass without an access, and see the lanes' input registers at the skid
# buffers' write data. They reach inside the design, which the design's own
# bench must not, and name only cells and macros, which keep their names when
# the mutants flatten the RTL. Netlist runs do not use this bench.
[[extra_bench]]
top      = "vdec_tb"
files    = ["build/eco/src/tb/vdec_tb.sv", "build/eco/src/tb/vdec_probes.sv"]
plusargs = ["+test=idle", "+test=framing"]

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# A reset value that no output shows, which only the four-state reset check
# of the RTL can see
[[fault]]
patch   = "tests/cases/faults/sum_delta_reset.patch"
command = "python3 scripts/reset_x_check.py --level top --work build/structure/reset/fault_top"
says    = "wrong: lane2.u_delta_unit.sum_delta = 1"
