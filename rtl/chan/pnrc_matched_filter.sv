module pnrc_matched_filter
  import pnrc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [TAPS-1:0][COEF_W-1:0]                coefficients,
  input  logic [LANE_W-1:0]                          samples,
  input  logic [2*LANE_W-1:0]                        history,
  input  logic                                       group_valid,
  input  logic                                       group_epoch,
  output logic [LANE_W/SAMPLE_W-1:0][FILTER_W-1:0]   filter_output,
  output logic                                       filter_valid,
  output logic                                       filter_epoch
);

  localparam int GROUP = LANE_W / SAMPLE_W;
  localparam int PAIRS = (TAPS + 1) / 2;
  localparam int PAIR_W = SAMPLE_W + COEF_W + 1;

  logic [3*GROUP-1:0][SAMPLE_W-1:0]      sequence_in;
  logic [GROUP-1:0][PAIRS-1:0][PAIR_W-1:0] pair_sums;
  logic [GROUP-1:0][FILTER_W-1:0]        sums;
  logic                                  product_valid;
  logic                                  product_epoch;

  function automatic logic signed [PAIR_W-1:0] product(
    input logic signed [COEF_W-1:0]   coefficient,
    input logic signed [SAMPLE_W-1:0] sample
  );
    return coefficient * sample;
  endfunction

  // two groups of history below the group in the read register
  assign sequence_in = {samples, history};

  // products of neighbouring taps, added in pairs
  // The pair register holds half the bits of a product register, and its sum shares the
  // multipliers' final adder.
  always_ff @(posedge clk) begin
    for (int k = 0; k < GROUP; k++) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (2 * p + 1 < TAPS) begin
          pair_sums[k][p] <= product(coefficients[2*p], sequence_in[2*GROUP+k-2*p])
                           + product(coefficients[2*p+1], sequence_in[2*GROUP+k-2*p-1]);
        end else begin
          pair_sums[k][p] <= product(coefficients[2*p], sequence_in[2*GROUP+k-2*p]);
        end
      end
    end
  end

  // tap sums
  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      sums[k] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        sums[k] = sums[k] + FILTER_W'($signed(pair_sums[k][p]));
      end
    end
  end

  always_ff @(posedge clk) begin
    filter_output <= sums;
  end

  // tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_epoch <= 1'b0;
      filter_valid <= 1'b0;
      filter_epoch <= 1'b0;
    end else begin
      product_valid <= group_valid;
      product_epoch <= group_epoch;
      filter_valid <= product_valid;
      filter_epoch <= product_epoch;
    end
  end

endmodule
