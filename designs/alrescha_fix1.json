{
  "top": "alrescha",
  "files": [
    "build/fix1/src/rtl/alr_sync.sv",
    "build/fix1/src/rtl/alr_reset_sync.sv",
    "build/fix1/src/rtl/alr_clock_gate.sv",
    "build/fix1/src/rtl/alr_sram_512x64.sv",
    "build/fix1/src/rtl/alr_pixel_in.sv",
    "build/fix1/src/rtl/alr_dcg_merge.sv",
    "build/fix1/src/rtl/alr_line_store.sv",
    "build/fix1/src/rtl/alr_calib.sv",
    "build/fix1/src/rtl/alr_normalize.sv",
    "build/fix1/src/rtl/alr_window.sv",
    "build/fix1/src/rtl/alr_direction.sv",
    "build/fix1/src/rtl/alr_fill.sv",
    "build/fix1/src/rtl/alr_mismatch.sv",
    "build/fix1/src/rtl/alr_blend.sv",
    "build/fix1/src/rtl/alr_pixel_out.sv",
    "build/fix1/src/rtl/alr_regs.sv",
    "build/fix1/src/rtl/alrescha.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pix", "period_ns": 9.0909, "target_ns": 9.0909},
    {"port": "clk_reg", "period_ns": 41.666, "target_ns": 41.666}
  ],
  "reset": {"port": "rst_pix_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "alrescha_tb",
    "files": ["build/fix1/src/model/alr_model_pkg.sv", "build/fix1/src/tb/alrescha_tb.sv"],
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fix1/src/model/alr_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/synth/config.mk", "sdc": ["flow/constraints/alrescha_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
