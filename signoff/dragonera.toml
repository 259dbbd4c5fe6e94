# Dragonera-SLU top level with eight seed lanes
include = "signoff/dragonera.limits.toml"
design = "designs/dragonera.json"
patience = 4

# build folder, for a run on another one: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/dragonera/synth/synth.v"
def = "$build/dragonera/final/dragonera.def"
gds = "$build/dragonera/final/dragonera.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "seed_lane"
lef = "$build/seed_lane/abstract/seed_lane.lef"
gds = "$build/seed_lane/final/seed_lane.gds"
lib = { slow = "$build/seed_lane/abstract/seed_lane_SS.lib", typical = "$build/seed_lane/abstract/seed_lane_TT.lib", fast = "$build/seed_lane/abstract/seed_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/dragonera.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dragonera.sdc"]

# scan ports have no budget of their own and take the tightest of the core
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# scan shift keeps the functional budgets against its 10 ns clocks
[[timing.port]]
name = "idx*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "reads_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cand_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["idx0_arsize", "idx0_arburst", "idx1_arsize", "idx1_arburst"]
reason = "every index burst has 32-byte beats (size 5) and incrementing addresses (INCR)"
