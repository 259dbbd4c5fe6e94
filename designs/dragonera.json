{
  "top": "dragonera",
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
    "rtl/seed_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/read_distributor.sv",
    "rtl/request_node.sv",
    "rtl/request_arbiter.sv",
    "rtl/response_router.sv",
    "rtl/candidate_node.sv",
    "rtl/candidate_collector.sv",
    "rtl/dragonera.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dragonera_tb",
    "files": ["tb/dragonera_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=distribution",
      "+test=arbitration",
      "+test=collection",
      "+test=resets",
      "+test=errors",
      "+test=workload",
      "+test=lanes",
      "+test=window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slu_model.py",
  "macros": ["fakeram_256x64", "seed_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/dragonera.mk", "sdc": ["flow/constraints/dragonera.sdc"]},
  "goal": {"figure": "bench_hits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["GateSeeder: Near-memory CPU-FPGA Acceleration of Short and Long Read Mapping"]}
}
