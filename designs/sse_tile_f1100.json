{
  "top": "sse_tile",
  "files": [
    "rtl/sse_pkg.sv",
    "rtl/sse_clock_gate.sv",
    "rtl/sse_tile_sequencer.sv",
    "rtl/sse_operand_rf.sv",
    "rtl/sse_dot_unit.sv",
    "rtl/sse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "ctl_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "sse_tile_tb",
    "files": [
      "rtl/sse_fit_pkg.sv",
      "model/sse_model_pkg.sv",
      "tb/sse_tile_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sse_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sse_tile.mk",
    "sdc": [
      "constraints/sse_tile.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
