{
  "top": "mrt",
  "files": [
    "rtl/mrt_pkg.sv",
    "rtl/mrt_sync.sv",
    "rtl/mrt_reset_sync.sv",
    "rtl/mrt_clock_gate.sv",
    "rtl/mrt_input_stage.sv",
    "rtl/mrt_output_stage.sv",
    "rtl/mrt_context_ram.sv",
    "rtl/mrt_window_ram.sv",
    "rtl/mrt_prefix_or.sv",
    "rtl/mrt_run_search.sv",
    "rtl/mrt_popcount.sv",
    "rtl/mrt_overflow_table.sv",
    "rtl/mrt_update_pipe.sv",
    "rtl/mrt_dispatch.sv",
    "rtl/mrt_tracker.sv",
    "rtl/mrt_result_fifo.sv",
    "rtl/mrt_ack_merge.sv",
    "rtl/mrt_sprayer.sv",
    "rtl/mrt_apb_bridge.sv",
    "rtl/mrt_regs.sv",
    "rtl/mrt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrt_tb",
    "files": [
      "model/mrt_model.sv",
      "tb/mrt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=one_bank",
      "+test=one_bank_merges",
      "+test=back_to_back",
      "+test=overflow",
      "+test=completion",
      "+test=backpressure",
      "+test=resets",
      "+test=registers",
      "+test=sprayer",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mrt_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mrt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_sustained_mfps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Wallace Tree Multiplier by Sklansky Adder (IJERA vol. 3 no. 1, 2013)"
    ]
  }
}
