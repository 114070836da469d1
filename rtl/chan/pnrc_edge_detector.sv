module pnrc_edge_detector
  import pnrc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [LANE_W/SAMPLE_W-1:0][FILTER_W-1:0]   filter_output,
  input  logic                                       filter_valid,
  input  logic                                       filter_epoch,
  input  logic [FILTER_W-1:0]                        threshold,
  input  logic [LOCKOUT_W-1:0]                       lockout,
  output logic                                       edge_valid,
  output logic [1:0]                                 edge_position,
  output logic                                       edge_epoch
);

  localparam int GROUP = LANE_W / SAMPLE_W;
  localparam int ARM_SAMPLES = TAPS + 8;
  localparam int ARM_GROUPS = (ARM_SAMPLES + GROUP - 1) / GROUP;
  localparam int STREAM_W = $clog2(ARM_GROUPS + 1);
  localparam int REMAINING_W = $clog2(LOCKOUT_MAX);

  logic [STREAM_W-1:0]    stream_groups;
  logic [REMAINING_W-1:0] remaining;
  logic [REMAINING_W-1:0] remaining_next;
  logic [FILTER_W-1:0]    last_output;
  logic [REMAINING_W-1:0] lockout_span;
  logic [REMAINING_W-1:0] locked_after;
  logic [GROUP-1:0]       above;
  logic [GROUP-1:0]       below_before;
  logic [GROUP-1:0]       armed;
  logic [GROUP-1:0]       candidate;
  logic                   found;
  logic [1:0]             position;

  // clamped lockout length less one group
  always_comb begin
    if (lockout < LOCKOUT_W'(LOCKOUT_MIN)) begin
      lockout_span = REMAINING_W'(LOCKOUT_MIN - GROUP);
    end else if (lockout > LOCKOUT_W'(LOCKOUT_MAX)) begin
      lockout_span = REMAINING_W'(LOCKOUT_MAX - GROUP);
    end else begin
      lockout_span = REMAINING_W'(lockout - LOCKOUT_W'(GROUP));
    end
  end

  // rising crossings
  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      above[k] = $signed(filter_output[k]) >= $signed(threshold);
      armed[k] = filter_valid && (GROUP * 32'(stream_groups) + k >= ARM_SAMPLES);
    end
    below_before[0] = $signed(last_output) < $signed(threshold);
    for (int k = 1; k < GROUP; k++) begin
      below_before[k] = !above[k-1];
    end
    for (int k = 0; k < GROUP; k++) begin
      candidate[k] = above[k] && below_before[k] && armed[k] && (32'(remaining) <= k);
    end
  end

  // first candidate
  always_comb begin
    found = 1'b0;
    position = '0;
    for (int k = GROUP - 1; k >= 0; k--) begin
      if (candidate[k]) begin
        found = 1'b1;
        position = 2'(k);
      end
    end
  end

  // samples of the next group still locked
  assign locked_after = lockout_span + REMAINING_W'(position);

  always_comb begin
    if (found) begin
      remaining_next = locked_after[REMAINING_W-1:0];
    end else if (remaining > REMAINING_W'(GROUP)) begin
      remaining_next = remaining - REMAINING_W'(GROUP);
    end else begin
      remaining_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_groups <= '0;
      remaining <= '0;
      edge_valid <= 1'b0;
      edge_position <= '0;
      edge_epoch <= 1'b0;
    end else begin
      if (!filter_valid) begin
        stream_groups <= '0;
      end else if (32'(stream_groups) < ARM_GROUPS) begin
        stream_groups <= stream_groups + 1'b1;
      end
      remaining <= remaining_next;
      edge_valid <= found;
      edge_position <= position;
      edge_epoch <= filter_epoch;
    end
  end

  always_ff @(posedge clk) begin
    last_output <= filter_output[GROUP-1];
  end

endmodule
