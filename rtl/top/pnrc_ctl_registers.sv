module pnrc_ctl_registers (
  input  logic         ctl_clk,
  input  logic         ctl_reset_n,
  input  logic         test_mode,
  input  logic         local_write,
  input  logic [4:0]   request_index,
  input  logic [31:0]  request_data,
  output logic [31:0]  local_read_data,
  input  logic         stage_load,
  input  logic [127:0] core_row,
  output logic [5:0]   load_set,
  output logic [1:0]   load_channel,
  output logic [127:0] stage,
  output logic [11:0]  memory_address
);

  localparam logic [31:0] IDENTITY = 32'h504E5243;

  // staging row, one gated word per register
  for (genvar i = 0; i < 4; i++) begin : g_stage
    logic        hit;
    logic        enable;
    logic        gated_clk;
    logic [31:0] word;

    assign hit = local_write && (request_index == 5'(16 + i));
    assign enable = hit || stage_load || !ctl_reset_n;

    pnrc_clock_gate u_gate (
      .clk       (ctl_clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!ctl_reset_n) begin
        word <= '0;
      end else if (hit) begin
        word <= request_data;
      end else if (stage_load) begin
        word <= core_row[32*i +: 32];
      end
    end

    assign stage[32*i +: 32] = word;
  end

  // load selection and memory address
  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      load_set <= '0;
      load_channel <= '0;
      memory_address <= '0;
    end else if (local_write) begin
      if (request_index == 5'd5) begin
        load_set <= request_data[5:0];
        load_channel <= request_data[9:8];
      end
      if (request_index == 5'd20) begin
        memory_address <= request_data[11:0];
      end
    end
  end

  // read
  always_comb begin
    case (request_index)
      5'd0: local_read_data = IDENTITY;
      5'd5: local_read_data = {22'd0, load_channel, 2'd0, load_set};
      5'd16: local_read_data = stage[31:0];
      5'd17: local_read_data = stage[63:32];
      5'd18: local_read_data = stage[95:64];
      5'd19: local_read_data = stage[127:96];
      5'd20: local_read_data = {20'd0, memory_address};
      default: local_read_data = '0;
    endcase
  end

endmodule
