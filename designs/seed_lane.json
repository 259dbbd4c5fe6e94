{
  "top": "seed_lane",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/read_input.sv",
    "rtl/minimizer_unit.sv",
    "rtl/probe_unit.sv",
    "rtl/hit_buffer.sv",
    "rtl/merge_node.sv",
    "rtl/merge_unit.sv",
    "rtl/vote_unit.sv",
    "rtl/ring_station.sv",
    "rtl/seed_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "seed_lane_tb",
    "files": ["tb/seed_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lane"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=cache",
      "+test=fanin",
      "+test=strands",
      "+test=drain",
      "+test=short_lists",
      "+test=apply_map",
      "+test=apply_inflight",
      "+test=errors",
      "+test=resets",
      "+test=long_read",
      "+test=windows"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slu_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/seed_lane.mk", "sdc": ["flow/constraints/seed_lane.sdc"]},
  "goal": {"figure": "bench_probe_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["GateSeeder: Near-memory CPU-FPGA Acceleration of Short and Long Read Mapping"]}
}
