{
  "top": "sse_top",
  "files": [
    "rtl/sse_pkg.sv",
    "rtl/sse_fit_pkg.sv",
    "rtl/sse_async_fifo.sv",
    "rtl/sse_clock_gate.sv",
    "rtl/sse_delay_line.sv",
    "rtl/sse_dot_unit.sv",
    "rtl/sse_drain.sv",
    "rtl/sse_epilogue.sv",
    "rtl/sse_epilogue_accumulator.sv",
    "rtl/sse_epilogue_delay.sv",
    "rtl/sse_epilogue_queue.sv",
    "rtl/sse_exchange_in.sv",
    "rtl/sse_exchange_out.sv",
    "rtl/sse_fabric_request.sv",
    "rtl/sse_fabric_result.sv",
    "rtl/sse_fit_eval.sv",
    "rtl/sse_fp32_add.sv",
    "rtl/sse_fp32_mul.sv",
    "rtl/sse_image_channel.sv",
    "rtl/sse_operand_rf.sv",
    "rtl/sse_pass_sequencer.sv",
    "rtl/sse_request_decoder.sv",
    "rtl/sse_reset_ctrl.sv",
    "rtl/sse_reset_sync.sv",
    "rtl/sse_run_control.sv",
    "rtl/sse_sram.sv",
    "rtl/sse_sum_to_fp32.sv",
    "rtl/sse_sync.sv",
    "rtl/sse_text_buffer.sv",
    "rtl/sse_text_spine.sv",
    "rtl/sse_tile.sv",
    "rtl/sse_tile_port.sv",
    "rtl/sse_tile_sequencer.sv",
    "rtl/sse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sse_top_tb",
    "files": [
      "model/sse_model_pkg.sv",
      "tb/sse_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=rates +seed=2",
      "+test=requests +seed=3",
      "+test=values +seed=4",
      "+test=forward +seed=5",
      "+test=test_mode +seed=13",
      "+test=reset_core +seed=6",
      "+test=reset_fabric +seed=7",
      "+test=reset_both +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=random_start +first_reset=core +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=random_start +first_reset=fabric +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sse_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "sse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sse_top.mk",
    "sdc": [
      "constraints/sse_top.sdc"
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
