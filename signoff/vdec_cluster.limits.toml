# Gometra-VDEC cluster top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                   # top's own logic: 14,000 estimated, ceiling at twice that

# Clocks: each entry names its mode, since the first match binds
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888               # core, 1.125 GHz speed grade (0.941 ns, 1.0625 GHz, up to release 1.2.1)
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0                 # configuration ring, 250 MHz, asynchronous
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0                # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets: the ring's entry comes ahead of the catch-all
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.376]

[limits]
ir_drop_pct = 2.0               # 3% at 1.25x full load is 2.4% at full load: 2.0 top, 0.4 lane

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput: full-load workload, steady state
[[goal]]
figure = "bench_input_bytes_per_cycle"
min = 64.0

# Outline fixed at RTL freeze: 758.916 x 160.110 um
[[goal]]
figure = "die_area_um2"
max = 121520.0
