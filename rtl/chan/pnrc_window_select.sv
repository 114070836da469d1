module pnrc_window_select
  import pnrc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic [LANE_W-1:0]                   samples,
  input  logic                                group_valid,
  input  logic                                edge_valid,
  input  logic [1:0]                          edge_position,
  input  logic                                edge_epoch,
  output logic [2*LANE_W-1:0]                 history,
  output logic [7:0][SAMPLE_W-1:0]             window,
  output logic                                window_valid,
  output logic [1:0]                          window_position,
  output logic                                window_epoch
);

  localparam int GROUP = LANE_W / SAMPLE_W;
  localparam int DELAY = 4;
  localparam int WINDOW = 8;

  logic [DELAY-1:0][LANE_W-1:0]         delayed;
  logic [1:0]                           delayed_valid;
  logic [3*GROUP-1:0][SAMPLE_W-1:0]     span;
  logic [WINDOW-1:0][SAMPLE_W-1:0]      selected;
  logic                                 complete;

  // sample history, one group a stage
  always_ff @(posedge clk) begin
    delayed[0] <= samples;
    for (int d = 1; d < DELAY; d++) begin
      delayed[d] <= delayed[d-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_valid <= '0;
    end else begin
      delayed_valid <= {delayed_valid[0], group_valid};
    end
  end

  assign history = {delayed[0], delayed[1]};

  // edge group in delayed[2], with its neighbours on either side
  assign span = {delayed[1], delayed[2], delayed[3]};

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      selected[j] = span[32'(edge_position) + j];
    end
  end

  // a window past the edge group needs the next group of the same stream
  assign complete = edge_position == 2'd0 || delayed_valid[1];

  // window register
  // loaded only for an edge, since the fit reads it only behind window_valid
  logic window_clk;

  pnrc_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (edge_valid && complete),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_position <= '0;
      window_epoch <= 1'b0;
    end else begin
      window_valid <= edge_valid && complete;
      window_position <= edge_position;
      window_epoch <= edge_epoch;
    end
  end

endmodule
