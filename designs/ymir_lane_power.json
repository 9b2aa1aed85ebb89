{
  "top": "ymir_lane",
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
    "build/power/rtl/ymir_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ymir_ec_tb",
    "files": [
      "build/power/rtl/ymir_sync.sv",
      "build/power/rtl/ymir_reset_sync.sv",
      "build/power/rtl/ymir_reset_stage.sv",
      "build/power/rtl/ymir_port_reg.sv",
      "build/power/rtl/ymir_reg_port.sv",
      "build/power/rtl/ymir_regs.sv",
      "build/power/rtl/ymir_ec.sv",
      "build/search/tb/ymir_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/search/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
      "+test=short_windows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/search/model/ymir_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/ymir_lane.func.sdc"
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
