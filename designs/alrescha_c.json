{
  "top": "alrescha",
  "files": [
    "rtl/alr_sync.sv",
    "rtl/alr_reset_sync.sv",
    "rtl/alr_clock_gate.sv",
    "rtl/revision_c/alr_sram_1024x64.sv",
    "rtl/alr_pixel_in.sv",
    "rtl/alr_dcg_merge.sv",
    "rtl/revision_c/alr_line_store_c.sv",
    "rtl/revision_c/alr_calib_c.sv",
    "rtl/alr_normalize.sv",
    "rtl/alr_window.sv",
    "rtl/alr_direction.sv",
    "rtl/alr_fill.sv",
    "rtl/alr_mismatch.sv",
    "rtl/alr_blend.sv",
    "rtl/alr_pixel_out.sv",
    "rtl/alr_regs.sv",
    "rtl/revision_c/alrescha.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.6957,
      "target_ns": 8.6957
    },
    {
      "port": "clk_reg",
      "period_ns": 41.666,
      "target_ns": 41.666
    }
  ],
  "reset": {
    "port": "rst_pix_n",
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
    "top": "alrescha_tb",
    "files": [
      "model/alr_model_pkg.sv",
      "tb/alrescha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=table +seed=3",
      "+test=resets_pix +seed=4",
      "+test=resets_reg +seed=5",
      "+test=resets_sweep +seed=6",
      "+test=clock_stop +seed=7",
      "+test=edges +seed=8",
      "+test=errors +seed=9",
      "+test=config +seed=10",
      "+test=extremes,flags +seed=11",
      "+test=loop +seed=12"
    ],
    "defines": {
      "ALR_MODEL_ID_VALUE": "32'h4148_0003"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/alr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/synth/alrescha_c.mk",
    "sdc": [
      "flow/constraints/alrescha_c_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
