module pnrc_histogram (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         test_mode,

  input  logic         res_valid,
  input  logic [5:0]   res_abin,
  input  logic [4:0]   res_sbin,

  input  logic         access_request,
  input  logic         access_write,
  input  logic         access_clear,
  input  logic [7:0]   access_row,
  input  logic [127:0] access_data,
  output logic         access_accept,
  output logic         access_done,
  output logic [127:0] access_read_data,

  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [127:0] ram_write_data,
  input  logic [127:0] ram_read_data
);

  logic         input_clk;
  logic         reading;
  logic         capturing;
  logic         updating;
  logic [7:0]   update_row;
  logic [2:0]   update_lane;
  logic         serving;
  logic         serving_read;
  logic         clearing;
  logic         capture_clk;
  logic [127:0] fetched;
  logic [127:0] incremented;

  // result register, which also holds the row through the write because
  // results are at least six cycles apart
  pnrc_clock_gate u_input_gate (
    .clk       (core_clk),
    .enable    (res_valid),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    update_row <= {res_abin, res_sbin[4:3]};
    update_lane <= res_sbin[2:0];
  end

  // update read, capture, then write
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reading <= 1'b0;
      capturing <= 1'b0;
      updating <= 1'b0;
    end else begin
      reading <= res_valid;
      capturing <= reading;
      updating <= capturing;
    end
  end

  // read data register
  // every read is captured next to the macro before any logic, so neither the
  // increment nor the software read path starts at the macro outputs
  pnrc_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (capturing || serving_read),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    fetched <= ram_read_data;
  end

  assign access_read_data = fetched;

  // saturating increment of the chosen lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if ((3'(lane) == update_lane) && (fetched[16*lane +: 16] != 16'hFFFF)) begin
        incremented[16*lane +: 16] = fetched[16*lane +: 16] + 16'd1;
      end else begin
        incremented[16*lane +: 16] = fetched[16*lane +: 16];
      end
    end
  end

  // software waits until no update is in flight and none arrives in the next
  // cycle, which leaves the second slot of a read-and-clear free
  assign access_accept = access_request && !res_valid && !reading && !capturing && !updating && !clearing;

  // done two cycles after the access, when the captured read data is valid
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      serving <= 1'b0;
      serving_read <= 1'b0;
      access_done <= 1'b0;
      clearing <= 1'b0;
    end else begin
      serving <= access_accept;
      serving_read <= access_accept && !access_write;
      access_done <= serving;
      clearing <= access_accept && access_clear;
    end
  end

  // port
  assign ram_enable = reading || updating || clearing || access_accept;
  assign ram_write = updating || clearing || (access_accept && access_write);

  always_comb begin
    if (reading || updating) begin
      ram_address = update_row;
    end else begin
      ram_address = access_row;
    end
  end

  always_comb begin
    if (updating) begin
      ram_write_data = incremented;
    end else if (clearing) begin
      ram_write_data = '0;
    end else begin
      ram_write_data = access_data;
    end
  end

endmodule
