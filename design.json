{
 "top": "fhr_top",
 "files": [
  "rtl/fhr_pkg.sv",
  "rtl/fhr_async_fifo.sv",
  "rtl/fhr_cfg.sv",
  "rtl/fhr_cfg_counters.sv",
  "rtl/fhr_clock_divider.sv",
  "rtl/fhr_clock_gate.sv",
  "rtl/fhr_clock_mux.sv",
  "rtl/fhr_clocks.sv",
  "rtl/fhr_dispatch.sv",
  "rtl/fhr_dispatch_gearbox.sv",
  "rtl/fhr_dispatch_link.sv",
  "rtl/fhr_drain.sv",
  "rtl/fhr_drain_port.sv",
  "rtl/fhr_eaxc_lookup.sv",
  "rtl/fhr_grid.sv",
  "rtl/fhr_grid_arbiter.sv",
  "rtl/fhr_grid_group.sv",
  "rtl/fhr_ingress.sv",
  "rtl/fhr_ingress_align.sv",
  "rtl/fhr_ingress_frame.sv",
  "rtl/fhr_l1_out.sv",
  "rtl/fhr_lane.sv",
  "rtl/fhr_lane_scale.sv",
  "rtl/fhr_lane_unpack.sv",
  "rtl/fhr_matcher.sv",
  "rtl/fhr_matcher_first.sv",
  "rtl/fhr_matcher_freed.sv",
  "rtl/fhr_occ.sv",
  "rtl/fhr_regfile_32x46.sv",
  "rtl/fhr_reset_sync.sv",
  "rtl/fhr_sectab.sv",
  "rtl/fhr_sectab_intake.sv",
  "rtl/fhr_sram_256x128.sv",
  "rtl/fhr_sram_256x64.sv",
  "rtl/fhr_sync.sv",
  "rtl/fhr_test_mux.sv",
  "rtl/fhr_tile_entry.sv",
  "rtl/fhr_top.sv",
  "rtl/fhr_xing_reset.sv",
  "rtl/fhr_xing_side.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "clk_l1",
   "period_ns": 0.8333,
   "target_ns": 0.8333
  },
  {
   "port": "clk_mac",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "clk_scan",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_l1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_mac_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fhr_tb",
  "files": [
   "tb/fhr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=capacity",
   "+test=formats",
   "+test=sections",
   "+test=lifecycle",
   "+test=axi",
   "+test=reset_mac",
   "+test=reset_core",
   "+test=reset_l1",
   "+test=reset_all +verilator+rand+reset+2 +verilator+seed+11",
   "+test=hazards",
   "+test=capture"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/fhr_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_prb_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}