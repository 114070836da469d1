module pnrc_fit
  import pnrc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic [7:0][SAMPLE_W-1:0]          window,
  input  logic                              window_valid,
  input  logic [1:0]                        window_position,
  input  logic                              window_epoch,
  input  logic [7:0][WEIGHT_W-1:0]          slope_weights,
  input  logic [7:0][WEIGHT_W-1:0]          amplitude_weights,
  input  logic [SHIFT_W-1:0]                slope_shift,
  input  logic [SHIFT_W-1:0]                amplitude_shift,
  output logic                              product_epoch,
  output logic [FEATURE_W-1:0]              slope,
  output logic [FEATURE_W-1:0]              amplitude,
  output logic                              fit_valid,
  output logic                              fit_updated,
  output logic [1:0]                        fit_position,
  output logic                              fit_epoch
);

  localparam int WINDOW = 8;
  localparam int DIGIT_W = WEIGHT_W / 2;
  localparam int HIGH_W = SAMPLE_W + DIGIT_W;
  localparam int LOW_W = SAMPLE_W + DIGIT_W + 1;

  logic [WINDOW-1:0][HIGH_W-1:0]    slope_high;
  logic [WINDOW-1:0][LOW_W-1:0]     slope_low;
  logic [WINDOW-1:0][HIGH_W-1:0]    amplitude_high;
  logic [WINDOW-1:0][LOW_W-1:0]     amplitude_low;
  logic                             product_valid;
  logic [1:0]                       product_position;
  logic [FIT_W-1:0]                 slope_sum;
  logic [FIT_W-1:0]                 amplitude_sum;

  function automatic logic [FEATURE_W-1:0] saturate(input logic [FIT_W-1:0] value);
    logic [FIT_W-FEATURE_W:0] upper;
    upper = value[FIT_W-1:FEATURE_W-1];
    if (upper == '0 || upper == '1) begin
      return value[FEATURE_W-1:0];
    end else if (value[FIT_W-1]) begin
      return {1'b1, {(FEATURE_W-1){1'b0}}};
    end else begin
      return {1'b0, {(FEATURE_W-1){1'b1}}};
    end
  endfunction

  // product and result clocks, each running only for the pulse in the stage before it
  logic product_clk;
  logic result_clk;

  pnrc_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (window_valid),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  pnrc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  // partial products by weight digit, since a whole 8x8 product does not fit the period at the slow corner
  always_ff @(posedge product_clk) begin
    for (int j = 0; j < WINDOW; j++) begin
      slope_high[j] <= $signed(window[j]) * $signed(slope_weights[j][WEIGHT_W-1:DIGIT_W]);
      slope_low[j] <= $signed(window[j]) * $signed({1'b0, slope_weights[j][DIGIT_W-1:0]});
      amplitude_high[j] <= $signed(window[j]) * $signed(amplitude_weights[j][WEIGHT_W-1:DIGIT_W]);
      amplitude_low[j] <= $signed(window[j]) * $signed({1'b0, amplitude_weights[j][DIGIT_W-1:0]});
    end
  end

  // sums
  always_comb begin
    slope_sum = '0;
    amplitude_sum = '0;
    for (int j = 0; j < WINDOW; j++) begin
      slope_sum = slope_sum + (FIT_W'($signed(slope_high[j])) <<< DIGIT_W) + FIT_W'($signed(slope_low[j]));
      amplitude_sum = amplitude_sum + (FIT_W'($signed(amplitude_high[j])) <<< DIGIT_W) + FIT_W'($signed(amplitude_low[j]));
    end
  end

  // shift and saturate
  always_ff @(posedge result_clk) begin
    slope <= saturate(FIT_W'($signed(slope_sum) >>> slope_shift));
    amplitude <= saturate(FIT_W'($signed(amplitude_sum) >>> amplitude_shift));
  end

  // set in the cycle after result_clk ran, since a reset clears fit_valid but not the features
  always_ff @(posedge clk) begin
    fit_updated <= product_valid;
  end

  // tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_position <= '0;
      product_epoch <= 1'b0;
      fit_valid <= 1'b0;
      fit_position <= '0;
      fit_epoch <= 1'b0;
    end else begin
      product_valid <= window_valid;
      product_position <= window_position;
      product_epoch <= window_epoch;
      fit_valid <= product_valid;
      fit_position <= product_position;
      fit_epoch <= product_epoch;
    end
  end

endmodule
