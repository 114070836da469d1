module pnrc_chan
  import pnrc_pkg::*;
(
  input  logic                 fclk,
  input  logic [LANE_W-1:0]    adc_data,
  input  logic                 adc_frame,

  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 cfg_enable,
  input  logic                 cfg_restart,
  input  logic [PHASE_W-1:0]   cfg_frame_count,
  input  logic [PHASE_W-1:0]   cfg_phase,
  input  logic                 cfg_phase_valid,
  input  logic                 cfg_switch,
  input  logic                 cfg_row_write,
  input  logic [1:0]           cfg_row_addr,
  input  logic [ROW_W-1:0]     cfg_row_data,

  output logic                 res_valid,
  output logic                 res_epoch,
  output logic [1:0]           res_phase,
  output logic [FEATURE_W-1:0] res_amplitude,
  output logic [FEATURE_W-1:0] res_slope,
  output logic [ABIN_W-1:0]    res_abin,
  output logic [SBIN_W-1:0]    res_sbin,

  output logic                 sts_lane_up,
  output logic                 sts_epoch,
  output logic                 sts_overflow,
  output logic                 sts_underflow,
  output logic                 sts_frame_error,
  output logic                 sts_frame_seen,
  output logic [PHASE_W-1:0]   sts_frame_phase,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  localparam int GROUP = LANE_W / SAMPLE_W;

  // configuration input registers
  logic               enable_q;
  logic               restart_q;
  logic [PHASE_W-1:0] frame_count_q;
  logic [PHASE_W-1:0] phase_q;
  logic               phase_valid_q;
  logic               switch_q;
  logic               row_write_q;
  logic [1:0]         row_addr_q;
  logic [ROW_W-1:0]   row_data_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_q <= 1'b0;
      restart_q <= 1'b0;
      phase_valid_q <= 1'b0;
      switch_q <= 1'b0;
      row_write_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      restart_q <= cfg_restart;
      phase_valid_q <= cfg_phase_valid;
      switch_q <= cfg_switch;
      row_write_q <= cfg_row_write;
    end
  end

  always_ff @(posedge core_clk) begin
    frame_count_q <= cfg_frame_count;
    phase_q <= cfg_phase;
  end

  // row address and data, read only behind row_write_q
  logic row_clk;

  pnrc_clock_gate u_row_gate (
    .clk       (core_clk),
    .enable    (cfg_row_write),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_addr_q <= cfg_row_addr;
    row_data_q <= cfg_row_data;
  end

  // epoch of the group in the read register
  logic epoch;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      epoch <= 1'b0;
    end else if (switch_q) begin
      epoch <= !epoch;
    end
  end

  // lane
  logic [ENTRY_W-1:0] lane_entry;
  logic [LANE_W-1:0]  read_data;
  logic               read_valid;
  logic               lane_up;
  logic               overflow;
  logic               underflow;
  logic               frame_error;
  logic               frame_seen;
  logic [PHASE_W-1:0] frame_phase;

  pnrc_lane_capture u_capture (
    .fclk      (fclk),
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .entry     (lane_entry)
  );

  pnrc_elastic_buffer u_buffer (
    .fclk        (fclk),
    .write_entry (lane_entry),
    .test_mode   (test_mode),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .restart     (restart_q || !enable_q),
    .frame_count (frame_count_q),
    .phase       (phase_q),
    .phase_valid (phase_valid_q),
    .read_data   (read_data),
    .read_valid  (read_valid),
    .lane_up     (lane_up),
    .overflow    (overflow),
    .underflow   (underflow),
    .frame_error (frame_error),
    .frame_seen  (frame_seen),
    .frame_phase (frame_phase)
  );

  // coefficient buffers
  logic [TAPS-1:0][COEF_W-1:0] coefficients;
  logic [FILTER_W-1:0]         threshold;
  logic [LOCKOUT_W-1:0]        lockout;
  logic [7:0][WEIGHT_W-1:0]    slope_weights;
  logic [7:0][WEIGHT_W-1:0]    amplitude_weights;
  logic [SHIFT_W-1:0]          slope_shift;
  logic [SHIFT_W-1:0]          amplitude_shift;
  logic [OFFSET_W-1:0]         amplitude_offset;
  logic [SHIFT_W-1:0]          amplitude_bin_shift;
  logic [OFFSET_W-1:0]         slope_offset;
  logic [SHIFT_W-1:0]          slope_bin_shift;
  logic                        filter_epoch;
  logic                        edge_epoch;
  logic                        window_epoch;
  logic                        product_epoch;
  logic                        fit_epoch;

  pnrc_coefficients u_coefficients (
    .clk                 (core_clk),
    .test_mode           (test_mode),
    .row_write           (row_write_q),
    .row_address         (row_addr_q),
    .row_data            (row_data_q),
    .write_buffer        (!epoch),
    .next_filter_epoch   (epoch ^ switch_q),
    .edge_epoch          (filter_epoch),
    .next_fit_epoch      (edge_epoch),
    .shift_epoch         (product_epoch),
    .binning_epoch       (fit_epoch),
    .coefficients        (coefficients),
    .threshold           (threshold),
    .lockout             (lockout),
    .slope_weights       (slope_weights),
    .amplitude_weights   (amplitude_weights),
    .slope_shift         (slope_shift),
    .amplitude_shift     (amplitude_shift),
    .amplitude_offset    (amplitude_offset),
    .amplitude_bin_shift (amplitude_bin_shift),
    .slope_offset        (slope_offset),
    .slope_bin_shift     (slope_bin_shift)
  );

  // matched filter and edge
  logic [2*LANE_W-1:0]                 history;
  logic [GROUP-1:0][FILTER_W-1:0]      filter_output;
  logic                                filter_valid;
  logic                                edge_valid;
  logic [1:0]                          edge_position;

  pnrc_matched_filter u_filter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .coefficients (coefficients),
    .samples      (read_data),
    .history      (history),
    .group_valid  (read_valid),
    .group_epoch  (epoch),
    .filter_output (filter_output),
    .filter_valid (filter_valid),
    .filter_epoch (filter_epoch)
  );

  pnrc_edge_detector u_edge (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .filter_output (filter_output),
    .filter_valid  (filter_valid),
    .filter_epoch  (filter_epoch),
    .threshold     (threshold),
    .lockout       (lockout),
    .edge_valid    (edge_valid),
    .edge_position (edge_position),
    .edge_epoch    (edge_epoch)
  );

  // window and fit
  logic [7:0][SAMPLE_W-1:0] window;
  logic                     window_valid;
  logic [1:0]               window_position;
  logic [FEATURE_W-1:0]     slope;
  logic [FEATURE_W-1:0]     amplitude;
  logic                     fit_valid;
  logic                     fit_updated;
  logic [1:0]               fit_position;

  pnrc_window_select u_window (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .samples         (read_data),
    .group_valid     (read_valid),
    .edge_valid      (edge_valid),
    .edge_position   (edge_position),
    .edge_epoch      (edge_epoch),
    .history         (history),
    .window          (window),
    .window_valid    (window_valid),
    .window_position (window_position),
    .window_epoch    (window_epoch)
  );

  pnrc_fit u_fit (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .window            (window),
    .window_valid      (window_valid),
    .window_position   (window_position),
    .window_epoch      (window_epoch),
    .slope_weights     (slope_weights),
    .amplitude_weights (amplitude_weights),
    .slope_shift       (slope_shift),
    .amplitude_shift   (amplitude_shift),
    .product_epoch     (product_epoch),
    .slope             (slope),
    .amplitude         (amplitude),
    .fit_valid         (fit_valid),
    .fit_updated       (fit_updated),
    .fit_position      (fit_position),
    .fit_epoch         (fit_epoch)
  );

  // binning
  logic [ABIN_W-1:0] amplitude_bin;
  logic [SBIN_W-1:0] slope_bin;

  pnrc_binning u_binning (
    .amplitude        (amplitude),
    .slope            (slope),
    .amplitude_offset (amplitude_offset),
    .amplitude_shift  (amplitude_bin_shift),
    .slope_offset     (slope_offset),
    .slope_shift      (slope_bin_shift),
    .amplitude_bin    (amplitude_bin),
    .slope_bin        (slope_bin)
  );

  // result and status output registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
      sts_lane_up <= 1'b0;
      sts_epoch <= 1'b0;
      sts_overflow <= 1'b0;
      sts_underflow <= 1'b0;
      sts_frame_error <= 1'b0;
      sts_frame_seen <= 1'b0;
      sts_frame_phase <= '0;
    end else begin
      res_valid <= fit_valid;
      sts_lane_up <= lane_up;
      sts_epoch <= epoch;
      sts_overflow <= overflow;
      sts_underflow <= underflow;
      sts_frame_error <= frame_error;
      sts_frame_seen <= frame_seen;
      sts_frame_phase <= frame_phase;
    end
  end

  always_ff @(posedge core_clk) begin
    res_epoch <= fit_epoch;
    res_phase <= fit_position;
    res_abin <= amplitude_bin;
    res_sbin <= slope_bin;
  end

  // the fit's features change only at fit_updated, reset or not
  logic feature_clk;

  pnrc_clock_gate u_feature_gate (
    .clk       (core_clk),
    .enable    (fit_updated),
    .test_mode (test_mode),
    .gated_clk (feature_clk)
  );

  always_ff @(posedge feature_clk) begin
    res_amplitude <= amplitude;
    res_slope <= slope;
  end

  // chains are stitched after placement
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = scan_en ^ scan_in[0] ^ scan_in[1];

endmodule
