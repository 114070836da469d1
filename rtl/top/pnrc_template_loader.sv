module pnrc_template_loader (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,

  input  logic        load_request,
  input  logic [5:0]  load_set,
  input  logic [1:0]  load_channel,
  output logic        load_busy,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_row,
  input  logic [63:0] access_data,
  output logic        access_accept,
  output logic        access_done,
  output logic [63:0] access_read_data,

  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data,

  output logic [3:0]  cfg_row_write,
  output logic [1:0]  cfg_row_addr,
  output logic [63:0] cfg_row_data
);

  logic       reading;
  logic [1:0] read_row;
  logic [5:0] set;
  logic [1:0] channel;
  logic       row_arriving;
  logic [1:0] arriving_row;
  logic       row_clk;
  logic       access_reading;

  // template rows 4s to 4s + 3
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reading <= 1'b0;
      read_row <= '0;
    end else if (load_request) begin
      reading <= 1'b1;
      read_row <= '0;
    end else if (reading) begin
      reading <= (read_row != 2'd3);
      read_row <= read_row + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_request) begin
      set <= load_set;
      channel <= load_channel;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      row_arriving <= 1'b0;
    end else begin
      row_arriving <= reading;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reading) begin
      arriving_row <= read_row;
    end
  end

  // configuration bus, data shared by the four channels
  // A software read is captured in the same register, one cycle after the access, since the
  // template store stands at the west end of the strip and its read path to the memory access
  // unit at the centre takes longer than a cycle.
  pnrc_clock_gate u_row_gate (
    .clk       (core_clk),
    .enable    (row_arriving || access_reading),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    cfg_row_data <= ram_read_data;
    cfg_row_addr <= arriving_row;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_row_write <= '0;
    end else begin
      cfg_row_write <= row_arriving ? (4'd1 << channel) : 4'd0;
    end
  end

  assign load_busy = reading || row_arriving || (cfg_row_write != '0);

  // software access between loads
  assign access_accept = access_request && !load_busy;

  // done two cycles after the access, when the read data has been captured
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      access_reading <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_reading <= access_accept;
      access_done <= access_reading;
    end
  end

  assign access_read_data = cfg_row_data;

  // port
  assign ram_enable = reading || access_accept;
  assign ram_write = !reading && access_accept && access_write;
  assign ram_address = reading ? {set, read_row} : access_row;
  assign ram_write_data = access_data;

endmodule
