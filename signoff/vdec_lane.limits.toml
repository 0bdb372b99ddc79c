# Gometra-VDEC lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                   # 25,000 estimated, ceiling at twice that

# Clocks: each entry names its mode, since the first match binds
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888               # core, 1.125 GHz speed grade (0.941 ns, 1.0625 GHz, up to release 1.2.1)
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0                # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.4               # the lane's share of the 2.4% at full load

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline fixed at RTL freeze: 127.548 x 127.710 um, 54% utilization routed
[[goal]]
figure = "die_area_um2"
max = 16290.0
