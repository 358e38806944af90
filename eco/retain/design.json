{
  "top": "bnr",
  "files": [
    "build/busy/retain/rtl/bnr_pkg.sv",
    "build/busy/retain/rtl/bnr.sv",
    "build/busy/retain/rtl/bnr_bilateral.sv",
    "build/busy/retain/rtl/bnr_clock_gate.sv",
    "build/busy/retain/rtl/bnr_coarse.sv",
    "build/busy/retain/rtl/bnr_coarse_bank.sv",
    "build/busy/retain/rtl/bnr_coring.sv",
    "build/busy/retain/rtl/bnr_detail1.sv",
    "build/busy/retain/rtl/bnr_expand1.sv",
    "build/busy/retain/rtl/bnr_g1_writer.sv",
    "build/busy/retain/rtl/bnr_input.sv",
    "build/busy/retain/rtl/bnr_level0.sv",
    "build/busy/retain/rtl/bnr_level0_macro.sv",
    "build/busy/retain/rtl/bnr_line_sched.sv",
    "build/busy/retain/rtl/bnr_noise_lookup.sv",
    "build/busy/retain/rtl/bnr_r1_writer.sv",
    "build/busy/retain/rtl/bnr_reciprocal.sv",
    "build/busy/retain/rtl/bnr_reduce0.sv",
    "build/busy/retain/rtl/bnr_reduce1.sv",
    "build/busy/retain/rtl/bnr_reset_sync.sv",
    "build/busy/retain/rtl/bnr_ring.sv",
    "build/busy/retain/rtl/bnr_schedule_clock.sv",
    "build/busy/retain/rtl/bnr_settings.sv",
    "build/busy/retain/rtl/bnr_slot_pool.sv",
    "build/busy/retain/rtl/bnr_sram.sv",
    "build/busy/retain/rtl/bnr_stage_timer.sv",
    "build/busy/retain/rtl/bnr_sync.sv",
    "build/busy/retain/rtl/bnr_window.sv",
    "build/busy/retain/rtl/bnr_write_buffer.sv"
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
      "build/busy/retain/tb/bnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/retain/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/retain/cases",
      "+test=stripe_ends +cases=build/retain/cases",
      "+test=narrow +cases=build/retain/cases",
      "+test=core_reset +cases=build/retain/cases",
      "+test=ring_reset +cases=build/retain/cases",
      "+test=ring_commit +cases=build/retain/cases",
      "+test=ring_reset_sweep +cases=build/retain/cases",
      "+test=identity +cases=build/retain/cases",
      "+test=random_config +seed=1 +cases=build/retain/cases",
      "+test=random_config +seed=2 +cases=build/retain/cases",
      "+test=stall +cases=build/retain/cases",
      "+test=overlap +cases=build/retain/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/retain/model/bnr_model.py",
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
