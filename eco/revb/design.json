{
  "top": "bnr",
  "files": [
    "build/busy/revb/rtl/bnr_pkg.sv",
    "build/busy/revb/rtl/bnr.sv",
    "build/busy/revb/rtl/bnr_bilateral.sv",
    "build/busy/revb/rtl/bnr_clock_gate.sv",
    "build/busy/revb/rtl/bnr_coarse.sv",
    "build/busy/revb/rtl/bnr_coarse_bank.sv",
    "build/busy/revb/rtl/bnr_coring.sv",
    "build/busy/revb/rtl/bnr_detail1.sv",
    "build/busy/revb/rtl/bnr_expand1.sv",
    "build/busy/revb/rtl/bnr_g1_writer.sv",
    "build/busy/revb/rtl/bnr_input.sv",
    "build/busy/revb/rtl/bnr_level0.sv",
    "build/busy/revb/rtl/bnr_level0_macro.sv",
    "build/busy/revb/rtl/bnr_line_sched.sv",
    "build/busy/revb/rtl/bnr_noise_lookup.sv",
    "build/busy/revb/rtl/bnr_r1_writer.sv",
    "build/busy/revb/rtl/bnr_reciprocal.sv",
    "build/busy/revb/rtl/bnr_reduce0.sv",
    "build/busy/revb/rtl/bnr_reduce1.sv",
    "build/busy/revb/rtl/bnr_reset_sync.sv",
    "build/busy/revb/rtl/bnr_ring.sv",
    "build/busy/revb/rtl/bnr_schedule_clock.sv",
    "build/busy/revb/rtl/bnr_settings.sv",
    "build/busy/revb/rtl/bnr_slot_pool.sv",
    "build/busy/revb/rtl/bnr_sram.sv",
    "build/busy/revb/rtl/bnr_stage_timer.sv",
    "build/busy/revb/rtl/bnr_sync.sv",
    "build/busy/revb/rtl/bnr_window.sv",
    "build/busy/revb/rtl/bnr_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.575,
      "target_ns": 7.575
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
      "build/busy/revb/tb/bnr_tb.sv"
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
