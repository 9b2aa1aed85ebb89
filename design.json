{
  "top": "ymir_ec",
  "files": [
    "rtl/ymir_pkg.sv",
    "rtl/ymir_clock_gate.sv",
    "rtl/ymir_sram_64x64.sv",
    "rtl/ymir_history.sv",
    "rtl/ymir_read_sched.sv",
    "rtl/ymir_crossbar.sv",
    "rtl/ymir_segment.sv",
    "rtl/ymir_tap_mult.sv",
    "rtl/ymir_sum_tree.sv",
    "rtl/ymir_cancel.sv",
    "rtl/ymir_lms.sv",
    "rtl/ymir_rank_table.sv",
    "rtl/ymir_correlator.sv",
    "rtl/ymir_allocator.sv",
    "rtl/ymir_lane_regs.sv",
    "rtl/ymir_lane.sv",
    "rtl/ymir_sync.sv",
    "rtl/ymir_reset_sync.sv",
    "rtl/ymir_reset_stage.sv",
    "rtl/ymir_port_reg.sv",
    "rtl/ymir_reg_port.sv",
    "rtl/ymir_regs.sv",
    "rtl/ymir_ec.sv"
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
      "tb/ymir_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=allocation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ymir_model.py",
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