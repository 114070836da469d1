module pnrc_coefficients
  import pnrc_pkg::*;
(
  input  logic                          clk,
  input  logic                          test_mode,
  input  logic                          row_write,
  input  logic [1:0]                    row_address,
  input  logic [ROW_W-1:0]              row_data,
  input  logic                          write_buffer,

  input  logic                          next_filter_epoch,
  input  logic                          edge_epoch,
  input  logic                          next_fit_epoch,
  input  logic                          shift_epoch,
  input  logic                          binning_epoch,

  output logic [TAPS-1:0][COEF_W-1:0]   coefficients,
  output logic [FILTER_W-1:0]           threshold,
  output logic [LOCKOUT_W-1:0]          lockout,
  output logic [7:0][WEIGHT_W-1:0]      slope_weights,
  output logic [7:0][WEIGHT_W-1:0]      amplitude_weights,
  output logic [SHIFT_W-1:0]            slope_shift,
  output logic [SHIFT_W-1:0]            amplitude_shift,
  output logic [OFFSET_W-1:0]           amplitude_offset,
  output logic [SHIFT_W-1:0]            amplitude_bin_shift,
  output logic [OFFSET_W-1:0]           slope_offset,
  output logic [SHIFT_W-1:0]            slope_bin_shift
);

  localparam int ROWS = 4;
  localparam int TAP_BITS = TAPS * COEF_W;
  localparam int CONTROL_BITS = ROW_W - 1;

  logic [1:0][TAP_BITS-1:0]     tap_row;
  logic [1:0][ROW_W-1:0]        slope_row;
  logic [1:0][ROW_W-1:0]        amplitude_row;
  logic [1:0][CONTROL_BITS-1:0] control_row;
  logic [1:0][ROWS-1:0]         row_clk;

  // one gated clock per buffer row, since each row loads only on a configuration write
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      pnrc_clock_gate u_gate (
        .clk       (clk),
        .enable    (row_write && row_address == 2'(r) && write_buffer == 1'(b)),
        .test_mode (test_mode),
        .gated_clk (row_clk[b][r])
      );
    end

    logic [TAP_BITS-1:0]     taps;
    logic [ROW_W-1:0]        slope_weight_row;
    logic [ROW_W-1:0]        amplitude_weight_row;
    logic [CONTROL_BITS-1:0] control;

    always_ff @(posedge row_clk[b][0]) begin
      taps <= row_data[TAP_BITS-1:0];
    end

    always_ff @(posedge row_clk[b][1]) begin
      slope_weight_row <= row_data;
    end

    always_ff @(posedge row_clk[b][2]) begin
      amplitude_weight_row <= row_data;
    end

    always_ff @(posedge row_clk[b][3]) begin
      control <= row_data[CONTROL_BITS-1:0];
    end

    assign tap_row[b] = taps;
    assign slope_row[b] = slope_weight_row;
    assign amplitude_row[b] = amplitude_weight_row;
    assign control_row[b] = control;
  end

  // multiplier operands are selected a cycle ahead, to keep the epoch mux out of the products stage.
  // They change only when the selection moves or after a row write, since a write can land in the
  // buffer that a switch selects in the same cycle, so their clocks run only then.
  logic filter_select;
  logic fit_select;
  logic row_written;

  always_ff @(posedge clk) begin
    filter_select <= next_filter_epoch;
    fit_select <= next_fit_epoch;
    row_written <= row_write;
  end

  logic tap_clk;
  logic weight_clk;

  pnrc_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (next_filter_epoch != filter_select || row_written),
    .test_mode (test_mode),
    .gated_clk (tap_clk)
  );

  pnrc_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (next_fit_epoch != fit_select || row_written),
    .test_mode (test_mode),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge tap_clk) begin
    coefficients <= tap_row[next_filter_epoch];
  end

  always_ff @(posedge weight_clk) begin
    slope_weights <= slope_row[next_fit_epoch];
    amplitude_weights <= amplitude_row[next_fit_epoch];
  end

  // selection by each stage's epoch
  assign threshold = control_row[edge_epoch][T_THRESHOLD_LSB +: FILTER_W];
  assign lockout = control_row[edge_epoch][T_LOCKOUT_LSB +: LOCKOUT_W];
  assign slope_shift = control_row[shift_epoch][T_SHIFT_S_LSB +: SHIFT_W];
  assign amplitude_shift = control_row[shift_epoch][T_SHIFT_A_LSB +: SHIFT_W];
  assign amplitude_offset = control_row[binning_epoch][T_AOFF_LSB +: OFFSET_W];
  assign amplitude_bin_shift = control_row[binning_epoch][T_ASHIFT_LSB +: SHIFT_W];
  assign slope_offset = control_row[binning_epoch][T_SOFF_LSB +: OFFSET_W];
  assign slope_bin_shift = control_row[binning_epoch][T_SSHIFT_LSB +: SHIFT_W];

endmodule
