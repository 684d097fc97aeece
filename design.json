{
  "top": "srlr_top",
  "files": [
    "rtl/srlr_pkg.sv",
    "rtl/srlr_sync.sv",
    "rtl/srlr_clock_gate.sv",
    "rtl/srlr_rf_64x64.sv",
    "rtl/srlr_rf_128x64.sv",
    "rtl/srlr_ram_256x64.sv",
    "rtl/srlr_ahb_regs.sv",
    "rtl/srlr_cfg_cdc.sv",
    "rtl/srlr_upscale_coef.sv",
    "rtl/srlr_upscale_lane.sv",
    "rtl/srlr_wiener_h.sv",
    "rtl/srlr_wiener_v.sv",
    "rtl/srlr_sgr_box.sv",
    "rtl/srlr_sgr_ab.sv",
    "rtl/srlr_sgr_filter.sv",
    "rtl/srlr_in_port.sv",
    "rtl/srlr_ctx_store.sv",
    "rtl/srlr_phase_stepper.sv",
    "rtl/srlr_src_window.sv",
    "rtl/srlr_rowbuf.sv",
    "rtl/srlr_unit_seq.sv",
    "rtl/srlr_out_port.sv",
    "rtl/srlr_slice_ctrl.sv",
    "rtl/srlr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "srlr_tb",
    "files": ["tb/srlr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +take_check",
      "+test=sustained_1to1 +take_check",
      "+test=yuv_9to8 +then=tile_edges +take_check",
      "+test=sgr_edges +then=clock_stop +take_check",
      "+test=frame_edges +then=narrow +take_check",
      "+test=commit +then=commit_deferred +late_units +take_check",
      "+test=small +stall=1 +take_check",
      "+test=small +reset=core +take_check",
      "+test=yuv_1to1 +bad_unit=4 +then=short_luma_slice",
      "+test=small +error=2 +take_check",
      "+test=yuv_9to8 +stall=1 +then=short_chroma_slice +take_check",
      "+test=frame_edges +reset=ahb +take_check"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srlr_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_slice_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
