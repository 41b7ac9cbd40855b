{
 "top": "pyramid_scaler",
 "files": [
  "build/eco1/src/rtl/pyramid_pkg.sv",
  "build/eco1/src/rtl/best_vector.sv",
  "build/eco1/src/rtl/binomial_filter.sv",
  "build/eco1/src/rtl/clock_gate.sv",
  "build/eco1/src/rtl/coef_select.sv",
  "build/eco1/src/rtl/config_regs.sv",
  "build/eco1/src/rtl/ingress.sv",
  "build/eco1/src/rtl/motion_search.sv",
  "build/eco1/src/rtl/octave_line_address.sv",
  "build/eco1/src/rtl/octave_row_state.sv",
  "build/eco1/src/rtl/octave_stage.sv",
  "build/eco1/src/rtl/octave_vertical.sv",
  "build/eco1/src/rtl/pyramid_egress.sv",
  "build/eco1/src/rtl/pyramid_scaler.sv",
  "build/eco1/src/rtl/rendition_egress.sv",
  "build/eco1/src/rtl/reset_pipe.sv",
  "build/eco1/src/rtl/sad_accumulators.sv",
  "build/eco1/src/rtl/search_control.sv",
  "build/eco1/src/rtl/search_lanes.sv",
  "build/eco1/src/rtl/sram_1r1w.sv",
  "build/eco1/src/rtl/stats_egress.sv",
  "build/eco1/src/rtl/trim_engine.sv",
  "build/eco1/src/rtl/trim_horizontal.sv",
  "build/eco1/src/rtl/trim_position.sv",
  "build/eco1/src/rtl/trim_vertical.sv",
  "build/eco1/src/rtl/variance_unit.sv",
  "build/eco1/src/rtl/window_loader.sv",
  "build/eco1/src/rtl/window_select.sv",
  "build/eco1/src/rtl/write_mask_driver.sv"
 ],
 "inc": [
  "build/eco1/src/rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pyramid_scaler_tb",
  "files": [
   "build/eco1/src/tb/pyramid_scaler_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=widths",
   "+test=ratios_octave1",
   "+test=ratios_octave2",
   "+test=same_output",
   "+test=reset_mid_stripe",
   "+test=stray_config",
   "+test=motion_shapes",
   "+test=bottom_rows",
   "+test=gaps",
   "+test=pyramid_framing",
   "+test=ref_framing"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco1/src/model/pyramid_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
