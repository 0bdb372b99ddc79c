# ============================================================================
# vdec_lane.toml : lane partition sign-off configuration
# ============================================================================

include = "signoff/vdec_lane.limits.toml"
name    = "vdec_lane"
design  = "designs/vdec_lane.json"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/vdec_lane/vdec_lane.v"
def   = "build/lane/results/asap7/vdec_lane/base/6_final.def"
gds   = "build/lane/results/asap7/vdec_lane/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Release 1.3 keeps the ports, pins, pin order and outline of release 1.2
# (those of release 1.1), whose routed DEF gave the start below
# (scripts/abstract_def.py).
[frozen]
start  = "signoff/frozen/vdec_lane_1_2.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.125 GHz speed grade, laid out again: the chip's floorplan and its view of the lane stay those of release 1.2"

[[mode]]
name = "func"
sdc  = ["constraints/vdec_lane.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/vdec_lane.scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top takes 600 ps of each boundary path in func, and 40% of the shift
# period each way in scan_shift
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.offset]]
name   = ["enable_capture*", "reset_capture*"]
reason = "free-running flops ahead of the root clock gate, which capture lane_clk_en and rst_n and are clocked ahead of the gated tree"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "seg_desc[21]", "seg_desc[22]", "seg_desc[23]", "seg_desc[24]",
    "seg_desc[25]", "seg_desc[26]", "seg_desc[27]", "seg_desc[28]",
    "seg_desc[29]", "seg_desc[30]", "seg_desc[31]", "seg_desc[32]",
    "seg_desc[33]", "seg_desc[34]", "seg_desc[35]", "seg_desc[36]",
    "seg_desc[37]", "seg_desc[38]", "seg_desc[39]", "seg_desc[40]",
    "seg_desc[41]", "seg_desc[42]", "seg_desc[43]", "seg_desc[44]",
    "seg_desc[45]", "seg_desc[46]", "seg_desc[47]", "seg_desc[48]",
    "seg_desc[49]", "seg_desc[50]", "seg_desc[51]", "seg_desc[52]",
    "seg_desc[53]", "seg_desc[54]", "seg_desc[55]", "seg_desc[56]",
    "seg_desc[57]", "seg_desc[58]", "seg_desc[59]", "seg_desc[60]",
    "seg_desc[61]", "seg_desc[62]", "seg_desc[63]"
]
reason = "descriptor bits 63..21 hold the tensor fields, which only the top reads, and the lane uses bits 20..0 alone"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The lane is tested where it stands in the cluster's bench, so the top's
# memories need their models here too
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Testbench probes
# ----------------------------------------------------------------------------
# The cluster's testbench once more with tb/vdec_probes.sv, as at the top.
# Its binds name only cells and macros, which keep their names when the
# mutants flatten the lane. Netlist runs do not use this bench.
[[extra_bench]]
top      = "vdec_tb"
files    = [
    "rtl/vdec_cluster.sv", "rtl/vdec_config_copy.sv", "rtl/vdec_desc_queue.sv",
    "rtl/vdec_distributor.sv", "rtl/vdec_drain_engine.sv", "rtl/vdec_gearbox.sv",
    "rtl/vdec_output_assembler.sv", "rtl/vdec_regfile_128x64.sv", "rtl/vdec_reset_sync.sv",
    "rtl/vdec_ring_node.sv", "rtl/vdec_row_writer.sv", "rtl/vdec_sram_256x128.sv",
    "rtl/vdec_sync.sv", "rtl/vdec_tensor_banks.sv", "tb/vdec_tb.sv", "tb/vdec_probes.sv"
]
plusargs = ["+test=idle", "+test=framing"]
