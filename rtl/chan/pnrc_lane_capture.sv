module pnrc_lane_capture
  import pnrc_pkg::*;
(
  input  logic               fclk,
  input  logic [LANE_W-1:0]  adc_data,
  input  logic               adc_frame,
  output logic [ENTRY_W-1:0] entry
);

  localparam int SAMPLES = LANE_W / SAMPLE_W;

  logic [BEAT_W-1:0] rise_beat;
  logic [BEAT_W-1:0] fall_beat;
  logic [BEAT_W-1:0] rise_signed;
  logic [BEAT_W-1:0] fall_signed;

  // capture rows
  always_ff @(posedge fclk) begin
    rise_beat <= {adc_frame, adc_data};
  end

  always_ff @(negedge fclk) begin
    fall_beat <= {adc_frame, adc_data};
  end

  // offset binary to two's complement, which subtracts 128
  always_comb begin
    rise_signed = rise_beat;
    fall_signed = fall_beat;
    for (int k = 0; k < SAMPLES; k++) begin
      rise_signed[SAMPLE_W*k+SAMPLE_W-1] = ~rise_beat[SAMPLE_W*k+SAMPLE_W-1];
      fall_signed[SAMPLE_W*k+SAMPLE_W-1] = ~fall_beat[SAMPLE_W*k+SAMPLE_W-1];
    end
  end

  // the rising-edge beat is the earlier one of the pair
  assign entry = {fall_signed, rise_signed};

endmodule
