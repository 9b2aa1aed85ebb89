{
  "top": "ymir_ec",
  "files": [
    "build/search/rtl/ymir_pkg.sv",
    "build/search/rtl/ymir_clock_gate.sv",
    "build/search/rtl/ymir_sram_64x64.sv",
    "build/search/rtl/ymir_history.sv",
    "build/search/rtl/ymir_read_sched.sv",
    "build/search/rtl/ymir_crossbar.sv",
    "build/search/rtl/ymir_segment.sv",
    "build/search/rtl/ymir_tap_mult.sv",
    "build/search/rtl/ymir_sum_tree.sv",
    "build/search/rtl/ymir_cancel.sv",
    "build/search/rtl/ymir_lms.sv",
    "build/search/rtl/ymir_rank_table.sv",
    "build/search/rtl/ymir_correlator.sv",
    "build/search/rtl/ymir_allocator.sv",
    "build/search/rtl/ymir_lane_regs.sv",
    "build/search/rtl/ymir_lane.sv",
    "build/search/rtl/ymir_sync.sv",
    "build/search/rtl/ymir_reset_sync.sv",
    "build/search/rtl/ymir_reset_stage.sv",
    "build/search/rtl/ymir_port_reg.sv",
    "build/search/rtl/ymir_reg_port.sv",
    "build/search/rtl/ymir_regs.sv",
    "build/search/rtl/ymir_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ymir_ec_tb",
    "files": [
      "build/search/tb/ymir_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/search/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sweeps",
      "+test=strobes",
      "+test=lags",
      "+test=manual",
      "+test=resets",
      "+test=reset_read",
      "+test=registers",
      "+test=ranking",
      "+test=sweep_ends",
      "+test=windows",
      "+test=short_windows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/search/model/ymir_model.py",
  "macros": [
    "fakeregfile_64x64",
    "ymir_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ymir_ec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
