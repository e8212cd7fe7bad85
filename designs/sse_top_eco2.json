{
  "top": "sse_top",
  "files": [
    "build/eco2/src/rtl/sse_pkg.sv",
    "build/eco2/src/rtl/sse_fit_pkg.sv",
    "build/eco2/src/rtl/sse_async_fifo.sv",
    "build/eco2/src/rtl/sse_clock_gate.sv",
    "build/eco2/src/rtl/sse_delay_line.sv",
    "build/eco2/src/rtl/sse_dot_unit.sv",
    "build/eco2/src/rtl/sse_drain.sv",
    "build/eco2/src/rtl/sse_epilogue.sv",
    "build/eco2/src/rtl/sse_epilogue_accumulator.sv",
    "build/eco2/src/rtl/sse_epilogue_delay.sv",
    "build/eco2/src/rtl/sse_epilogue_queue.sv",
    "build/eco2/src/rtl/sse_exchange_in.sv",
    "build/eco2/src/rtl/sse_exchange_out.sv",
    "build/eco2/src/rtl/sse_fabric_request.sv",
    "build/eco2/src/rtl/sse_fabric_result.sv",
    "build/eco2/src/rtl/sse_fit_eval.sv",
    "build/eco2/src/rtl/sse_fp32_add.sv",
    "build/eco2/src/rtl/sse_fp32_mul.sv",
    "build/eco2/src/rtl/sse_image_channel.sv",
    "build/eco2/src/rtl/sse_operand_rf.sv",
    "build/eco2/src/rtl/sse_pass_sequencer.sv",
    "build/eco2/src/rtl/sse_request_decoder.sv",
    "build/eco2/src/rtl/sse_reset_ctrl.sv",
    "build/eco2/src/rtl/sse_reset_sync.sv",
    "build/eco2/src/rtl/sse_run_control.sv",
    "build/eco2/src/rtl/sse_sram.sv",
    "build/eco2/src/rtl/sse_sum_to_fp32.sv",
    "build/eco2/src/rtl/sse_sync.sv",
    "build/eco2/src/rtl/sse_text_buffer.sv",
    "build/eco2/src/rtl/sse_text_spine.sv",
    "build/eco2/src/rtl/sse_tile.sv",
    "build/eco2/src/rtl/sse_tile_port.sv",
    "build/eco2/src/rtl/sse_tile_sequencer.sv",
    "build/eco2/src/rtl/sse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco2/src/model/sse_model_pkg.sv",
      "build/eco2/src/tb/sse_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=requests +seed=3",
      "+test=values +seed=4",
      "+test=test_mode +seed=13",
      "+test=status_counters +seed=21",
      "+test=status_back_to_back +seed=22",
      "+test=status_idle_read +seed=23",
      "+test=status_error_before +seed=24",
      "+test=status_drop_window +seed=25",
      "+test=status_drop_saturate +seed=26",
      "+test=status_behind_packet +seed=27",
      "+test=status_reset +seed=28"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/sse_model_pkg.sv",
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
