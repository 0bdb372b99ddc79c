# ============================================================================
# vdec_cluster.toml : cluster top sign-off configuration
# ============================================================================

include = ["signoff/vdec_cluster.limits.toml", "signoff/vdec_cluster.bumps.toml"]
design  = "designs/vdec_cluster.json"

# The top takes several times a block's time in the timing audit and drc
patience = 3

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/vdec_cluster/vdec_cluster.v"
def   = "build/cluster/results/asap7/vdec_cluster/base/6_final.def"
gds   = "build/cluster/results/asap7/vdec_cluster/base/6_final.gds"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Release 1.3 keeps the ports, pins, pin order and outline of release 1.2
# (those of release 1.1), whose routed DEF gave the start below
# (scripts/abstract_def.py).
[frozen]
start  = "signoff/frozen/vdec_cluster_1_2.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.125 GHz speed grade, laid out again: the chip's floorplan and its view of the cluster stay those of release 1.2"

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
from   = ["u_ring_node.copy_acknowledge", "u_ring_node.abandon_acknowledge", "u_ring_node.apply_pending"]
reason = "handshake levels of the ring node, sampled by the two clk flops of u_config_copy.u_control_sync; the acknowledge is held until the ring side sees the request fall or copy_abandon rise, and abandon_acknowledge follows the sampled copy_abandon; after each core reset the core requests nothing until it has seen abandon_acknowledge rise and fall, so every acknowledge it takes answers a request made since that reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.copy_config"]
reason = "configuration word, loaded by the ring node when it sees a request while copy_abandon is low and held until the next request; it passes the two clk flops of u_config_copy.u_config_sync, and the core takes it only once the sampled acknowledge of its own request is high, three ring cycles after the load"

# Copy handshake, core to ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_copy.copy_request", "u_config_copy.copy_abandon"]
reason = "request and abandon levels, taken by the two ring_clk flops of u_ring_node.u_request_sync; the request is held until the sampled acknowledge or a core reset, and copy_abandon rises at a core reset and is held until the sampled abandon_acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_config_copy.copy_status"]
reason = "status words, loaded one cycle before the request rises and unchanged until the core has seen the acknowledge fall; a core reset does not change them, and they are loaded again only after the ring side has seen copy_abandon rise and fall and stands idle; the clock of u_ring_node.u_status_sync runs only while the sampled request is high or a copy is in progress, and the acknowledge waits three ring cycles more, so the words are taken only while stable"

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

[[coverage.exclude]]
module = "vdec_config_copy"
text   = ["default: begin"]
reason = "the core side's copy_state holds six codes in three bits, reset and every transition load one of them, so no input reaches the arm of the other two codes"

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
files    = ["tb/vdec_tb.sv", "tb/vdec_probes.sv"]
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
