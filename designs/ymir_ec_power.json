{
  "top": "ymir_ec",
  "files": [
    "build/power/rtl/ymir_pkg.sv",
    "build/power/rtl/ymir_clock_gate.sv",
    "build/power/rtl/ymir_sram_64x64.sv",
    "build/power/rtl/ymir_history.sv",
    "build/power/rtl/ymir_read_sched.sv",
    "build/power/rtl/ymir_crossbar.sv",
    "build/power/rtl/ymir_segment.sv",
    "build/power/rtl/ymir_tap_mult.sv",
    "build/power/rtl/ymir_sum_tree.sv",
    "build/power/rtl/ymir_cancel.sv",
    "build/power/rtl/ymir_lms.sv",
    "build/power/rtl/ymir_rank_table.sv",
    "build/power/rtl/ymir_correlator.sv",
    "build/power/rtl/ymir_allocator.sv",
    "build/power/rtl/ymir_lane_regs.sv",
    "build/power/rtl/ymir_lane.sv",
    "build/power/rtl/ymir_sync.sv",
    "build/power/rtl/ymir_reset_sync.sv",
    "build/power/rtl/ymir_reset_stage.sv",
    "build/power/rtl/ymir_port_reg.sv",
    "build/power/rtl/ymir_reg_port.sv",
    "build/power/rtl/ymir_regs.sv",
    "build/power/rtl/ymir_ec.sv"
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
