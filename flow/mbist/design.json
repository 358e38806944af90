{
  "top": "bnr",
  "files": [
    "build/busy/mbist/rtl/bnr_pkg.sv",
    "build/busy/mbist/rtl/bnr.sv",
    "build/busy/mbist/rtl/bnr_bilateral.sv",
    "build/busy/mbist/rtl/bnr_clock_gate.sv",
    "build/busy/mbist/rtl/bnr_coarse.sv",
    "build/busy/mbist/rtl/bnr_coarse_bank.sv",
    "build/busy/mbist/rtl/bnr_coring.sv",
    "build/busy/mbist/rtl/bnr_detail1.sv",
    "build/busy/mbist/rtl/bnr_expand1.sv",
    "build/busy/mbist/rtl/bnr_g1_writer.sv",
    "build/busy/mbist/rtl/bnr_input.sv",
    "build/busy/mbist/rtl/bnr_level0.sv",
    "build/busy/mbist/rtl/bnr_level0_macro.sv",
    "build/busy/mbist/rtl/bnr_line_sched.sv",
    "build/busy/mbist/rtl/bnr_noise_lookup.sv",
    "build/busy/mbist/rtl/bnr_r1_writer.sv",
    "build/busy/mbist/rtl/bnr_reciprocal.sv",
    "build/busy/mbist/rtl/bnr_reduce0.sv",
    "build/busy/mbist/rtl/bnr_reduce1.sv",
    "build/busy/mbist/rtl/bnr_reset_sync.sv",
    "build/busy/mbist/rtl/bnr_ring.sv",
    "build/busy/mbist/rtl/bnr_schedule_clock.sv",
    "build/busy/mbist/rtl/bnr_settings.sv",
    "build/busy/mbist/rtl/bnr_slot_pool.sv",
    "build/busy/mbist/rtl/bnr_sram.sv",
    "build/busy/mbist/rtl/bnr_stage_timer.sv",
    "build/busy/mbist/rtl/bnr_sync.sv",
    "build/busy/mbist/rtl/bnr_window.sv",
    "build/busy/mbist/rtl/bnr_write_buffer.sv",
    "build/busy/mbist/rtl/bnr_mbist_compare.sv",
    "build/busy/mbist/rtl/bnr_mbist_control.sv",
    "build/busy/mbist/rtl/bnr_mbist_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.3,
      "target_ns": 7.3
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
      "build/busy/mbist/tb/bnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/retain/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/retain/cases",
      "+test=stripe_ends +cases=build/retain/cases +sram_fault=stuck_at +sram_fault_macro=0",
      "+test=narrow +cases=build/retain/cases +sram_fault=stuck_at +sram_fault_macro=2",
      "+test=core_reset +cases=build/retain/cases +sram_fault=transition +sram_fault_macro=7 +sram_fault_bit=0",
      "+test=ring_reset +cases=build/retain/cases",
      "+test=ring_commit +cases=build/retain/cases",
      "+test=ring_reset_sweep +cases=build/retain/cases",
      "+test=identity +cases=build/retain/cases",
      "+test=random_config +seed=1 +cases=build/retain/cases",
      "+test=random_config +seed=2 +cases=build/retain/cases +sram_fault=address +sram_fault_macro=11 +sram_fault_word=3 +sram_fault_alias=250",
      "+test=stall +cases=build/retain/cases",
      "+test=overlap +cases=build/retain/cases +sram_fault=coupling +sram_fault_macro=14 +sram_fault_word=200 +sram_fault_bit=47"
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
