{
 "top": "pnrc_top",
 "files": [
  "build/pnrc_top/src/rtl/pnrc_pkg.sv",
  "build/pnrc_top/src/rtl/common/pnrc_clock_gate.sv",
  "build/pnrc_top/src/rtl/common/pnrc_reset_sync.sv",
  "build/pnrc_top/src/rtl/common/pnrc_sync.sv",
  "build/pnrc_top/src/rtl/chan/pnrc_binning.sv",
  "build/pnrc_top/src/rtl/chan/pnrc_chan.sv",
  "build/pnrc_top/src/rtl/chan/pnrc_coefficients.sv",
  "build/pnrc_top/src/rtl/chan/pnrc_edge_detector.sv",
  "build/pnrc_top/src/rtl/chan/pnrc_elastic_buffer.sv",
  "build/pnrc_top/src/rtl/chan/pnrc_fit.sv",
  "build/pnrc_top/src/rtl/chan/pnrc_lane_capture.sv",
  "build/pnrc_top/src/rtl/chan/pnrc_matched_filter.sv",
  "build/pnrc_top/src/rtl/chan/pnrc_window_select.sv",
  "build/pnrc_top/src/rtl/top/pnrc_axi_slave.sv",
  "build/pnrc_top/src/rtl/top/pnrc_bin_tracker.sv",
  "build/pnrc_top/src/rtl/top/pnrc_boundary_ram.sv",
  "build/pnrc_top/src/rtl/top/pnrc_classifier.sv",
  "build/pnrc_top/src/rtl/top/pnrc_core_registers.sv",
  "build/pnrc_top/src/rtl/top/pnrc_ctl_registers.sv",
  "build/pnrc_top/src/rtl/top/pnrc_frame_phase.sv",
  "build/pnrc_top/src/rtl/top/pnrc_handshake.sv",
  "build/pnrc_top/src/rtl/top/pnrc_histogram.sv",
  "build/pnrc_top/src/rtl/top/pnrc_histogram_ram.sv",
  "build/pnrc_top/src/rtl/top/pnrc_memory_access.sv",
  "build/pnrc_top/src/rtl/top/pnrc_reset_control.sv",
  "build/pnrc_top/src/rtl/top/pnrc_switch_scheduler.sv",
  "build/pnrc_top/src/rtl/top/pnrc_template_loader.sv",
  "build/pnrc_top/src/rtl/top/pnrc_template_ram.sv",
  "build/pnrc_top/src/rtl/top/pnrc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "ctl_clk",
   "period_ns": 1.7778,
   "target_ns": 1.7778
  },
  {
   "port": "fclk0",
   "period_ns": 1.7778,
   "target_ns": 1.7778
  },
  {
   "port": "fclk1",
   "period_ns": 1.7778,
   "target_ns": 1.7778
  },
  {
   "port": "fclk2",
   "period_ns": 1.7778,
   "target_ns": 1.7778
  },
  {
   "port": "fclk3",
   "period_ns": 1.7778,
   "target_ns": 1.7778
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ctl_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pnrc_tb",
  "files": [
   "build/pnrc_top/src/model/pnrc_model.sv",
   "build/pnrc_top/src/tb/pnrc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=switch",
   "+test=registers",
   "+test=bins",
   "+test=workload_clear",
   "+test=resets",
   "+test=fclk_stop",
   "+test=lanes"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/pnrc_top/src/model/pnrc_model.sv",
 "macros": [
  "pnrc_chan",
  "fakeram7_128x64",
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/pnrc_top.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
