{
 "top": "pnrc_top",
 "files": [
  "rtl/pnrc_pkg.sv",
  "rtl/common/pnrc_clock_gate.sv",
  "rtl/common/pnrc_reset_sync.sv",
  "rtl/common/pnrc_sync.sv",
  "rtl/chan/pnrc_binning.sv",
  "rtl/chan/pnrc_chan.sv",
  "rtl/chan/pnrc_coefficients.sv",
  "rtl/chan/pnrc_edge_detector.sv",
  "rtl/chan/pnrc_elastic_buffer.sv",
  "rtl/chan/pnrc_fit.sv",
  "rtl/chan/pnrc_lane_capture.sv",
  "rtl/chan/pnrc_matched_filter.sv",
  "rtl/chan/pnrc_window_select.sv",
  "rtl/top/pnrc_axi_slave.sv",
  "rtl/top/pnrc_bin_tracker.sv",
  "rtl/top/pnrc_boundary_ram.sv",
  "rtl/top/pnrc_classifier.sv",
  "rtl/top/pnrc_core_registers.sv",
  "rtl/top/pnrc_ctl_registers.sv",
  "rtl/top/pnrc_frame_phase.sv",
  "rtl/top/pnrc_handshake.sv",
  "rtl/top/pnrc_histogram.sv",
  "rtl/top/pnrc_histogram_ram.sv",
  "rtl/top/pnrc_memory_access.sv",
  "rtl/top/pnrc_reset_control.sv",
  "rtl/top/pnrc_switch_scheduler.sv",
  "rtl/top/pnrc_template_loader.sv",
  "rtl/top/pnrc_template_ram.sv",
  "rtl/top/pnrc_top.sv"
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
   "model/pnrc_model.sv",
   "tb/pnrc_tb.sv"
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
 "model": "model/pnrc_model.sv",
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
