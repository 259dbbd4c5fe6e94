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
from = ["u_ring.hold", "u_ring.late_hold"]
to = ["u_ring.snapshot", "u_ring.late_snapshot"]
reason = "counter words that the core holds while its snapshot acknowledge is up, taken by the snapshot clock gate once the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["test_mode", "irsp_last"]
reason = "the lane has no reset synchronizer for test_mode to bypass, and each unit counts the beats of its own bursts, so it needs no RLAST"

# power on sustained traffic
[power]
workload = "test=drain"
