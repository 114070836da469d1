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
  output logic [LANE_W/SAMPLE_W-1:0][1:0][FILTER_W-1:0] filter_partial,
  output logic                                       filter_valid,
  output logic                                       filter_epoch
);

  localparam int GROUP = LANE_W / SAMPLE_W;
  localparam int PRODUCT_W = SAMPLE_W + COEF_W;

  logic [3*GROUP-1:0][SAMPLE_W-1:0]          sequence_in;
  logic [GROUP-1:0][TAPS-1:0][PRODUCT_W-1:0] products;
  logic [GROUP-1:0][1:0][FILTER_W-1:0]      sums;
  logic                                      product_valid;
  logic                                      product_epoch;

  // two groups of history below the group in the read register
  assign sequence_in = {samples, history};

  // products
  always_ff @(posedge clk) begin
    for (int k = 0; k < GROUP; k++) begin
      for (int i = 0; i < TAPS; i++) begin
        products[k][i] <= $signed(coefficients[i]) * $signed(sequence_in[2*GROUP+k-i]);
      end
    end
  end

  // tap sums in two halves, added in the edge stage
  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      sums[k] = '0;
      for (int i = 0; i < TAPS; i++) begin
        sums[k][i%2] = sums[k][i%2] + FILTER_W'($signed(products[k][i]));
      end
    end
  end

  always_ff @(posedge clk) begin
    filter_partial <= sums;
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
