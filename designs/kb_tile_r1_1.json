{
  "top": "kb_tile",
  "files": [
    "build/r1_1/src/rtl/kb_pkg.sv",
    "build/r1_1/src/rtl/kb_clock_gate.sv",
    "build/r1_1/src/rtl/kb_slot_mux.sv",
    "build/r1_1/src/rtl/kb_lane.sv",
    "build/r1_1/src/rtl/kb_shared_lookup.sv",
    "build/r1_1/src/rtl/kb_tile_regs.sv",
    "build/r1_1/src/rtl/kb_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.671,
      "target_ns": 0.671
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kb_tile_tb",
    "files": [
      "build/r1_1/src/model/kb_model_pkg.sv",
      "build/r1_1/src/tb/kb_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=registers +seed=2",
      "+test=traffic +seed=3",
      "+test=location +seed=4",
      "+test=location +seed=5 +verilator+rand+reset+2 +verilator+seed+9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r1_1/src/model/kb_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kb_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_key_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
