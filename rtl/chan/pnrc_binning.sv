module pnrc_binning
  import pnrc_pkg::*;
(
  input  logic [FEATURE_W-1:0] amplitude,
  input  logic [FEATURE_W-1:0] slope,
  input  logic [OFFSET_W-1:0]  amplitude_offset,
  input  logic [SHIFT_W-1:0]   amplitude_shift,
  input  logic [OFFSET_W-1:0]  slope_offset,
  input  logic [SHIFT_W-1:0]   slope_shift,
  output logic [ABIN_W-1:0]    amplitude_bin,
  output logic [SBIN_W-1:0]    slope_bin
);

  localparam int DIFFERENCE_W = FEATURE_W + 1;

  logic signed [DIFFERENCE_W-1:0] amplitude_difference;
  logic signed [DIFFERENCE_W-1:0] slope_difference;
  logic signed [DIFFERENCE_W-1:0] amplitude_scaled;
  logic signed [DIFFERENCE_W-1:0] slope_scaled;

  // offset and shift
  assign amplitude_difference = DIFFERENCE_W'($signed(amplitude)) - DIFFERENCE_W'($signed(amplitude_offset));
  assign slope_difference = DIFFERENCE_W'($signed(slope)) - DIFFERENCE_W'($signed(slope_offset));
  assign amplitude_scaled = amplitude_difference >>> amplitude_shift;
  assign slope_scaled = slope_difference >>> slope_shift;

  // clamp
  always_comb begin
    if (amplitude_scaled < 0) begin
      amplitude_bin = '0;
    end else if (amplitude_scaled > DIFFERENCE_W'((1 << ABIN_W) - 1)) begin
      amplitude_bin = '1;
    end else begin
      amplitude_bin = amplitude_scaled[ABIN_W-1:0];
    end
  end

  always_comb begin
    if (slope_scaled < 0) begin
      slope_bin = '0;
    end else if (slope_scaled > DIFFERENCE_W'((1 << SBIN_W) - 1)) begin
      slope_bin = '1;
    end else begin
      slope_bin = slope_scaled[SBIN_W-1:0];
    end
  end

endmodule
