# Dragonera-SLU top level with eight ECO'd seed lanes, on the released routed top
include = "signoff/dragonera.limits.toml"
design = "$build/eco1/dragonera.json"
patience = 4

# build folder, for a run on another one: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco1/dragonera/synth/synth.v"
def = "$build/eco1/dragonera/final/dragonera.def"
gds = "$build/eco1/dragonera/final/dragonera.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "seed_lane"
lef = "$build/eco1/seed_lane/abstract/seed_lane.lef"
gds = "$build/eco1/seed_lane/final/seed_lane.gds"
lib = { slow = "$build/eco1/seed_lane/abstract/seed_lane_SS.lib", typical = "$build/eco1/seed_lane/abstract/seed_lane_TT.lib", fast = "$build/eco1/seed_lane/abstract/seed_lane_FF.lib" }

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

# both resets are asynchronous at the top and enter through reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "core and ring resets from outside, each through its reset_sync, whose bypass test_mode holds at 0 in functional mode"

# ring station handshakes between ring_clk and clk, each a flop into a two-stage sync_cell
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.apply_request", "u_ring.snapshot_request", "u_ring.snapshot_acknowledge"]
reason = "apply and snapshot request and acknowledge of the ring station, each through sync_cell"

[[crossing]]
scheme = "other"
from = ["u_ring.apply_state"]
to = ["u_ring.u_apply_acknowledge_sync.stage1"]
reason = "the apply acknowledge is decoded as apply_state == APPLY_DONE in front of its sync_cell. The state only steps 00 to 01, 01 to 00, 01 to 10 and 10 to 00, so the decode never pulses between states"

[[crossing]]
scheme = "qualified"
from = ["u_ring.apply_copy"]
to = ["u_ring.cfg_pending"]
reason = "configuration words that the ring domain holds while its apply request is up, taken by the pending clock gate once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold"]
to = ["u_ring.snapshot"]
reason = "counter words that the core holds while its snapshot acknowledge is up, taken by the snapshot clock gate once the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["idx0_arsize", "idx0_arburst", "idx1_arsize", "idx1_arburst"]
reason = "every index burst has 32-byte beats (size 5) and incrementing addresses (INCR)"

[[allow]]
what = "constant_output"
names = ["idx0_arlen[3]", "idx0_arlen[4]", "idx0_arlen[5]", "idx0_arlen[6]", "idx0_arlen[7]",
         "idx1_arlen[3]", "idx1_arlen[4]", "idx1_arlen[5]", "idx1_arlen[6]", "idx1_arlen[7]"]
reason = "an index burst has at most 8 beats, so ARLEN is at most 7 and its upper five bits are 0"

# the released routed top is the start, and only the lanes' views change
[frozen]
start = "$build/dragonera/final/dragonera.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the top takes the ECO'd lane's abstract, views and GDS, and its own layout stays as released"

[[goal]]
figure = "cells_moved"
max = 0
