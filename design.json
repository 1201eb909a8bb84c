{
  "top": "frac_slice",
  "files": [
    "rtl/frac_icg.sv",
    "rtl/frac_sync2.sv",
    "rtl/frac_rst_sync.sv",
    "rtl/frac_sram_sp256x64.sv",
    "rtl/frac_sram_tp128x64.sv",
    "rtl/frac_fifo.sv",
    "rtl/frac_multiplier.sv",
    "rtl/frac_divider.sv",
    "rtl/frac_ingress.sv",
    "rtl/frac_edge_key.sv",
    "rtl/frac_key_list.sv",
    "rtl/frac_vertex_load.sv",
    "rtl/frac_key_merge.sv",
    "rtl/frac_run_list.sv",
    "rtl/frac_sort_engine.sv",
    "rtl/frac_edge_unit.sv",
    "rtl/frac_edge_calc.sv",
    "rtl/frac_front.sv",
    "rtl/frac_edge_order.sv",
    "rtl/frac_sweep.sv",
    "rtl/frac_queue.sv",
    "rtl/frac_height_divider.sv",
    "rtl/frac_clip.sv",
    "rtl/frac_area_product.sv",
    "rtl/frac_lane.sv",
    "rtl/frac_area_resolve.sv",
    "rtl/frac_cross_resolve.sv",
    "rtl/frac_raster.sv",
    "rtl/frac_drain.sv",
    "rtl/frac_accum.sv",
    "rtl/frac_ring.sv",
    "rtl/frac_commit.sv",
    "rtl/frac_counters.sv",
    "rtl/frac_ctrl.sv",
    "rtl/frac_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "cfg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "frac_slice_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/frac_slice_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=crossing",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=lanes",
      "+test=errors",
      "+test=sides"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/frac_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/frac_slice.sdc"]},
  "goal": {"figure": "bench_pixels_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
