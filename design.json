{
  "top": "gbb",
  "files": [
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ca_jump.sv",
    "rtl/ca_gen.sv",
    "rtl/corr_lane.sv",
    "rtl/gap_extrap.sv",
    "rtl/desc_queue.sv",
    "rtl/capture.sv",
    "rtl/chan_seq.sv",
    "rtl/result_buf.sv",
    "rtl/core_regs.sv",
    "rtl/reg_port.sv",
    "rtl/gbb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.637,
      "target_ns": 7.637
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gbb_tb",
    "files": [
      "tb/gbb_model_pkg.sv",
      "tb/gbb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=overrun",
      "+test=gap_link",
      "+test=state_access",
      "+test=arming",
      "+test=resets",
      "+test=reset_sweep",
      "+test=saturation",
      "+test=irq_epoch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gbb_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gbb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ms_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
