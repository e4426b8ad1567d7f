{
  "top": "eca",
  "files": [
    "rtl/eca_sync.sv",
    "rtl/eca_reset_sync.sv",
    "rtl/eca_clock_gate.sv",
    "rtl/eca_tap_ctrl.sv",
    "rtl/eca_tap.sv",
    "rtl/eca_test_ctrl.sv",
    "rtl/eca_ahb_regs.sv",
    "rtl/eca_ahb.sv",
    "rtl/eca_bist.sv",
    "rtl/eca_ref_in.sv",
    "rtl/eca_power.sv",
    "rtl/eca_step.sv",
    "rtl/eca_bcast.sv",
    "rtl/eca_coef_pipe.sv",
    "rtl/eca_wrap_in.sv",
    "rtl/eca_wrap_out.sv",
    "rtl/eca_slot_track.sv",
    "rtl/eca_err_queue.sv",
    "rtl/eca_hold_buffer.sv",
    "rtl/eca_sched.sv",
    "rtl/eca_lane.sv",
    "rtl/eca_coef_out.sv",
    "rtl/eca_bank.sv",
    "rtl/eca_bist_collar.sv",
    "rtl/eca_port.sv",
    "rtl/eca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3244,
      "target_ns": 7.3244
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eca_tb",
    "files": [
      "tb/eca_mem_pkg.sv",
      "tb/eca_tb_pkg.sv",
      "tb/eca_scoreboard.sv",
      "tb/eca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=worst_order",
      "+test=latency",
      "+test=hazards",
      "+test=saturation",
      "+test=clear",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=ahb",
      "+test=tap",
      "+test=bist",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eca_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "eca_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/eca.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
