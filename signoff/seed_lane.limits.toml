# Dragonera-SLU seed lane, hardened and placed eight times: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 26,000 cells
cells = 52000

# the lane's share of the 2% static drop on each rail
[limits]
ir_drop_pct = 1.0

# 1.5 mW for each SRAM in the drop analysis
[power]
macro_mw.fakeram_256x64 = 1.5

# lane signals and supplies on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# data transition at SS
[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# a cache-hit k-mer reaches the index request port within 8 cycles
[[goal]]
figure = "bench_probe_latency_cycles"
max = 8

# the frozen lane outline, 267.786 x 118.800 um, sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 31813
