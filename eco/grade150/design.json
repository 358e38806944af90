{
  "top": "bnr",
  "files": [
    "rtl/bnr_pkg.sv",
    "rtl/bnr.sv",
    "rtl/bnr_bilateral.sv",
    "rtl/bnr_clock_gate.sv",
    "rtl/bnr_coarse.sv",
    "rtl/bnr_coarse_bank.sv",
    "rtl/bnr_coring.sv",
    "rtl/bnr_detail1.sv",
    "rtl/bnr_expand1.sv",
    "rtl/bnr_g1_writer.sv",
    "rtl/bnr_input.sv",
    "rtl/bnr_level0.sv",
    "rtl/bnr_level0_macro.sv",
    "rtl/bnr_line_sched.sv",
    "rtl/bnr_noise_lookup.sv",
    "rtl/bnr_r1_writer.sv",
    "rtl/bnr_reciprocal.sv",
    "rtl/bnr_reduce0.sv",
    "rtl/bnr_reduce1.sv",
    "rtl/bnr_reset_sync.sv",
    "rtl/bnr_ring.sv",
    "rtl/bnr_schedule_clock.sv",
    "rtl/bnr_settings.sv",
    "rtl/bnr_slot_pool.sv",
    "rtl/bnr_sram.sv",
    "rtl/bnr_stage_timer.sv",
    "rtl/bnr_sync.sv",
    "rtl/bnr_window.sv",
    "rtl/bnr_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.66,
      "target_ns": 6.66
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bnr_tb",
    "files": [
      "tb/bnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stripe_ends",
      "+test=narrow",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_commit",
      "+test=ring_reset_sweep",
      "+test=identity",
      "+test=random_config +seed=1",
      "+test=random_config +seed=2",
      "+test=stall",
      "+test=overlap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bnr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bnr.sdc"
    ]
  },
  "goal": {
    "figure": "frame_rate_fps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
