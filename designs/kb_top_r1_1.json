{
  "top": "kb_top",
  "files": [
    "build/r1_1/src/rtl/kb_pkg.sv",
    "build/r1_1/src/rtl/kb_clock_gate.sv",
    "build/r1_1/src/rtl/kb_sync.sv",
    "build/r1_1/src/rtl/kb_slot_mux.sv",
    "build/r1_1/src/rtl/kb_lane.sv",
    "build/r1_1/src/rtl/kb_shared_lookup.sv",
    "build/r1_1/src/rtl/kb_tile_regs.sv",
    "build/r1_1/src/rtl/kb_tile.sv",
    "build/r1_1/src/rtl/kb_hdr_broadcast.sv",
    "build/r1_1/src/rtl/kb_key_out.sv",
    "build/r1_1/src/rtl/kb_reg_front.sv",
    "build/r1_1/src/rtl/kb_core_regs.sv",
    "build/r1_1/src/rtl/kb_bus_relay.sv",
    "build/r1_1/src/rtl/kb_tile_bus.sv",
    "build/r1_1/src/rtl/kb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.671,
      "target_ns": 0.671
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kb_tb",
    "files": [
      "build/r1_1/src/model/kb_model_pkg.sv",
      "build/r1_1/src/tb/kb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=profiles",
      "+test=parity",
      "+test=lane_toggle",
      "+test=reset_traffic",
      "+test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_min +seed=2 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_transfer",
      "+test=location",
      "+test=back_to_back"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r1_1/src/model/kb_model_pkg.sv",
  "macros": [
    "kb_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kb_top.func.sdc"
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
