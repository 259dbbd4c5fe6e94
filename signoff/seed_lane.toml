# Seed lane, hardened and placed eight times at the top
include = "signoff/seed_lane.limits.toml"
design = "designs/seed_lane.json"

# build folder, for a run on another one: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/seed_lane/synth/synth.v"
def = "$build/seed_lane/final/seed_lane.def"
gds = "$build/seed_lane/final/seed_lane.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/constraints/seed_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/seed_lane.sdc"]

# ring ports run at the ring clock with a 5 ns budget
[[timing.port]]
name = "ring_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every other lane port is registered inside and leaves 650 ps to the top
[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["test_mode", "irsp_last"]
reason = "the lane has no reset synchronizer for test_mode to bypass, and each unit counts the beats of its own bursts, so it needs no RLAST"
