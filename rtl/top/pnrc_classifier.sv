module pnrc_classifier (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,

  input  logic        res_valid,
  input  logic        res_epoch,
  input  logic [5:0]  res_abin,
  input  logic [15:0] res_slope,
  output logic [2:0]  class_code,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [6:0]  access_row,
  input  logic [63:0] access_data,
  output logic        access_accept,
  output logic        access_done,

  output logic        ram_enable,
  output logic        ram_write,
  output logic [6:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  logic               slope_clk;
  logic               pending;
  logic signed [15:0] slope;
  logic [2:0]         count;

  // the result pins drive the address directly, software takes the other cycles
  assign access_accept = access_request && !res_valid;
  assign ram_enable = res_valid || access_accept;
  assign ram_write = access_accept && access_write;
  assign ram_address = res_valid ? {res_epoch, res_abin} : access_row;
  assign ram_write_data = access_data;

  // done in the cycle after the access, when read data is valid
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_accept;
    end
  end

  // slope beside the boundary read
  pnrc_clock_gate u_slope_gate (
    .clk       (core_clk),
    .enable    (res_valid),
    .test_mode (test_mode),
    .gated_clk (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    slope <= res_slope;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pending <= 1'b0;
    end else begin
      pending <= res_valid;
    end
  end

  // photon number from the four thresholds
  always_comb begin
    count = '0;
    for (int i = 0; i < 4; i++) begin
      if ($signed(ram_read_data[16*i +: 16]) <= slope) begin
        count = count + 3'd1;
      end
    end
  end

  // class register holds n + 1, or zero without a result
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      class_code <= '0;
    end else if (pending) begin
      class_code <= count + 3'd1;
    end else begin
      class_code <= '0;
    end
  end

endmodule
