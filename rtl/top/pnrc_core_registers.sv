module pnrc_core_registers (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,

  input  logic        request,
  input  logic        request_write,
  input  logic [4:0]  request_index,
  input  logic [12:0] request_data,
  output logic        busy,
  output logic        complete,
  output logic        response_error,
  output logic [23:0] response_data,

  output logic        memory_start,
  input  logic        memory_done,
  input  logic        memory_error,

  input  logic [3:0]  lane_up,
  input  logic [3:0]  cfg_valid,
  input  logic        phase_locked,
  input  logic        epoch,
  input  logic        switch_busy,
  input  logic        load_busy,
  input  logic [3:0]  overflow,
  input  logic [3:0]  underflow,
  input  logic [3:0]  frame_error,
  input  logic [2:0]  release_phase,
  input  logic [11:0] arrival,
  input  logic [3:0]  frame_seen,
  input  logic [7:0]  bin_sequence,
  input  logic [23:0] delay,
  input  logic [3:0]  delay_seen,

  output logic [3:0]  channel_enable,
  output logic        herald_enable,
  output logic [19:0] offset,
  output logic [3:0]  wide,
  output logic        switch_request,
  output logic        load_request,
  output logic        relock,
  output logic [3:0]  lane_restart
);

  localparam logic [4:0] CTRL = 5'd1;
  localparam logic [4:0] STATUS = 5'd2;
  localparam logic [4:0] STICKY = 5'd3;
  localparam logic [4:0] COMMAND = 5'd4;
  localparam logic [4:0] PHASE = 5'd6;
  localparam logic [4:0] BIN_SEQ = 5'd7;
  localparam logic [4:0] MEM_OP = 5'd21;

  logic        write;
  logic        ctrl_refused;
  logic        offset_refused;
  logic        load_refused;
  logic        switch_refused;
  logic        command_refused;
  logic [12:0] sticky;
  logic [23:0] read_data;

  assign write = request && request_write;

  // refusal rules
  assign ctrl_refused = ((request_data[3:0] & ~cfg_valid) != 4'd0) || (request_data[4] && !phase_locked);
  assign offset_refused = herald_enable;
  assign load_refused = request_data[1] && (switch_busy || load_busy);
  assign switch_refused = request_data[0] && (switch_busy || load_busy || request_data[1]);
  assign command_refused = load_refused || switch_refused;

  // control
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      channel_enable <= '0;
      herald_enable <= 1'b0;
    end else if (write && (request_index == CTRL) && !ctrl_refused) begin
      channel_enable <= request_data[3:0];
      herald_enable <= request_data[4];
    end else if (relock) begin
      herald_enable <= 1'b0;
    end
  end

  // offsets, gated per channel
  for (genvar k = 0; k < 4; k++) begin : g_offset
    logic       hit;
    logic       enable;
    logic       gated_clk;
    logic [4:0] channel_offset;
    logic       channel_wide;

    assign hit = write && (request_index == 5'(8 + k)) && !offset_refused;
    assign enable = hit || !core_reset_n;

    pnrc_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!core_reset_n) begin
        channel_offset <= '0;
        channel_wide <= 1'b0;
      end else begin
        channel_offset <= request_data[4:0];
        channel_wide <= request_data[8];
      end
    end

    assign offset[5*k +: 5] = channel_offset;
    assign wide[k] = channel_wide;
  end

  // sticky events, set wins over clear
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sticky <= 13'h1000;
    end else if (write && (request_index == STICKY)) begin
      sticky <= (sticky & ~request_data[12:0]) | {1'b0, frame_error, underflow, overflow};
    end else begin
      sticky <= sticky | {1'b0, frame_error, underflow, overflow};
    end
  end

  // commands
  assign load_request = write && (request_index == COMMAND) && request_data[1] && !load_refused;
  assign switch_request = write && (request_index == COMMAND) && request_data[0] && !switch_refused;
  assign relock = write && (request_index == COMMAND) && request_data[2];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_restart <= '0;
    end else if (write && (request_index == COMMAND)) begin
      lane_restart <= request_data[7:4] | {4{request_data[2]}};
    end else begin
      lane_restart <= '0;
    end
  end

  // memory operation
  assign memory_start = write && (request_index == MEM_OP);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
    end else if (memory_start) begin
      busy <= 1'b1;
    end else if (memory_done) begin
      busy <= 1'b0;
    end
  end

  // read
  always_comb begin
    case (request_index)
      CTRL: read_data = {19'd0, herald_enable, channel_enable};
      STATUS: read_data = {12'd0, load_busy, switch_busy, epoch, phase_locked, cfg_valid, lane_up};
      STICKY: read_data = {11'd0, sticky};
      PHASE: read_data = {frame_seen, 1'b0, arrival[11:9], 1'b0, arrival[8:6], 1'b0, arrival[5:3], 1'b0, arrival[2:0], phase_locked, release_phase};
      BIN_SEQ: read_data = {16'd0, bin_sequence};
      5'd8: read_data = {15'd0, wide[0], 3'd0, offset[4:0]};
      5'd9: read_data = {15'd0, wide[1], 3'd0, offset[9:5]};
      5'd10: read_data = {15'd0, wide[2], 3'd0, offset[14:10]};
      5'd11: read_data = {15'd0, wide[3], 3'd0, offset[19:15]};
      5'd12: read_data = {15'd0, delay_seen[0], 2'd0, delay[5:0]};
      5'd13: read_data = {15'd0, delay_seen[1], 2'd0, delay[11:6]};
      5'd14: read_data = {15'd0, delay_seen[2], 2'd0, delay[17:12]};
      5'd15: read_data = {15'd0, delay_seen[3], 2'd0, delay[23:18]};
      default: read_data = '0;
    endcase
  end

  // response
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      complete <= 1'b0;
    end else begin
      complete <= (request && !memory_start) || (busy && memory_done);
    end
  end

  always_ff @(posedge core_clk) begin
    if (request) begin
      response_data <= request_write ? '0 : read_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      response_error <= 1'b0;
    end else if (request && request_write) begin
      case (request_index)
        CTRL: response_error <= ctrl_refused;
        COMMAND: response_error <= command_refused;
        5'd8, 5'd9, 5'd10, 5'd11: response_error <= offset_refused;
        default: response_error <= 1'b0;
      endcase
    end else if (request) begin
      response_error <= 1'b0;
    end else if (busy && memory_done) begin
      response_error <= memory_error;
    end
  end

endmodule
