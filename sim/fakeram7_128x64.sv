module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] rows [128];

  // write replaces the whole row
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      rows[addr_in] <= wd_in;
    end
  end

  // read data holds for the one cycle after a read and is unknown otherwise
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= rows[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
