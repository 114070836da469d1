module pnrc_frame_phase (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic [3:0]  channel_enable,
  input  logic [3:0]  frame_seen,
  input  logic [11:0] arrival,
  input  logic        relock,
  output logic [2:0]  frame_count,
  output logic [2:0]  release_phase,
  output logic        locked
);

  logic [2:0]        reference;
  logic signed [2:0] latest;
  logic signed [2:0] difference [4];
  logic              reported;
  logic [4:0]        holdoff;

  // shared frame counter
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 3'd1;
    end
  end

  // arrivals as signed offsets from the lowest-numbered enabled channel
  always_comb begin
    reference = '0;
    for (int k = 3; k >= 0; k--) begin
      if (channel_enable[k]) begin
        reference = arrival[3*k +: 3];
      end
    end
  end

  always_comb begin
    latest = 3'sd0;
    for (int k = 0; k < 4; k++) begin
      difference[k] = $signed(arrival[3*k +: 3] - reference);
      if (channel_enable[k] && (difference[k] > latest)) begin
        latest = difference[k];
      end
    end
  end

  assign reported = (channel_enable != '0) && ((frame_seen & channel_enable) == channel_enable);

  // the frame status of a restarted lane takes a few cycles to clear at the
  // partition pins and one more in the top's status register, so a new lock
  // waits out the holdoff after RELOCK
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      holdoff <= '0;
    end else if (relock) begin
      holdoff <= 5'd16;
    end else if (holdoff != '0) begin
      holdoff <= holdoff - 5'd1;
    end
  end

  // release phase, latest arrival plus two
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || relock) begin
      locked <= 1'b0;
      release_phase <= '0;
    end else if (!locked && reported && (holdoff == '0)) begin
      locked <= 1'b1;
      release_phase <= reference + 3'(latest) + 3'd2;
    end
  end

endmodule
