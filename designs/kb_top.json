{
  "top": "kb_top",
  "files": [
    "rtl/kb_pkg.sv",
    "rtl/kb_clock_gate.sv",
    "rtl/kb_sync.sv",
    "rtl/kb_slot_mux.sv",
    "rtl/kb_lane.sv",
    "rtl/kb_shared_lookup.sv",
    "rtl/kb_tile_regs.sv",
    "rtl/kb_tile.sv",
    "rtl/kb_hdr_broadcast.sv",
    "rtl/kb_key_out.sv",
    "rtl/kb_reg_front.sv",
    "rtl/kb_core_regs.sv",
    "rtl/kb_bus_relay.sv",
    "rtl/kb_tile_bus.sv",
    "rtl/kb_top.sv"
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
      "model/kb_model_pkg.sv",
      "tb/kb_tb.sv"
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
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kb_model_pkg.sv",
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