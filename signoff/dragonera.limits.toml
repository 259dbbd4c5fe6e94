# Dragonera-SLU top level with eight seed lanes: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 16,000 cells of the top's own logic
cells = 32000

# the top's share of the 2% static drop on each rail
[limits]
ir_drop_pct = 1.0

# top signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# index ports to the HBM controller
[[timing.port]]
name = "idx*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# read stream from the host DMA
[[timing.port]]
name = "reads_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# candidate link to the host DMA
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# register ring, in from the west neighbor
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# register ring, out to the east neighbor
[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# neighbors' drivers and loads on every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# eight merged hits a cycle, less 5% for read changes in the sustained workload
[[goal]]
figure = "bench_hits_per_kcycle"
min = 7600

# a cache-hit k-mer reaches its lane's index request port within 8 cycles
[[goal]]
figure = "bench_probe_latency_cycles"
max = 8

# the frozen strip, 1,106.298 x 278.910 um: four lane columns with channels of at most
# 12 um, two lane rows and the spine
[[goal]]
figure = "die_area_um2"
max = 308558
