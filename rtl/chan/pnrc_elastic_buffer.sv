module pnrc_elastic_buffer
  import pnrc_pkg::*;
(
  input  logic               fclk,
  input  logic [ENTRY_W-1:0] write_entry,
  input  logic               test_mode,

  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               restart,
  input  logic [PHASE_W-1:0] frame_count,
  input  logic [PHASE_W-1:0] phase,
  input  logic               phase_valid,

  output logic [LANE_W-1:0]  read_data,
  output logic               read_valid,
  output logic               lane_up,
  output logic               overflow,
  output logic               underflow,
  output logic               frame_error,
  output logic               frame_seen,
  output logic [PHASE_W-1:0] frame_phase
);

  localparam int INDEX_W = $clog2(BUFFER_DEPTH);
  localparam int POINTER_W = INDEX_W + 1;
  // a running fclk resets its pointer and returns the zero through both synchronizers well within this hold
  localparam int RESET_CYCLES = 16;
  localparam int COUNT_W = $clog2(RESET_CYCLES);

  typedef enum logic [1:0] {
    LANE_RESET,
    LANE_ARM,
    LANE_SEARCH,
    LANE_RUN
  } lane_state_t;

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] to_binary(input logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] binary;
    binary[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic                 lane_reset_n;
  logic                 fclk_rst_n;
  logic [ENTRY_W-1:0]   memory [BUFFER_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_pointer_next;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_fclk;
  logic [POINTER_W-1:0] read_pointer_fclk;
  logic                 write_full;
  logic                 write_enable;
  logic                 write_overflow;

  // lane reset into fclk
  pnrc_reset_sync u_fclk_reset (
    .clk       (fclk),
    .rst_in_n  (lane_reset_n),
    .rst_out_n (fclk_rst_n)
  );

  pnrc_sync #(.WIDTH(POINTER_W)) u_read_pointer_sync (
    .clk      (fclk),
    .async_in (read_gray),
    .sync_out (read_gray_fclk)
  );

  // write side
  assign read_pointer_fclk = to_binary(read_gray_fclk);
  assign write_full = (write_pointer - read_pointer_fclk) == POINTER_W'(BUFFER_DEPTH);
  assign write_enable = fclk_rst_n && !write_full && !write_overflow;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_overflow <= 1'b0;
    end else if (write_full) begin
      write_overflow <= 1'b1;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // entry clocks
  // each entry is clocked only in the fclk cycle that writes it
  logic [BUFFER_DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    pnrc_clock_gate u_gate (
      .clk       (fclk),
      .enable    (write_enable && write_pointer[INDEX_W-1:0] == INDEX_W'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk[i])
    );

    logic [ENTRY_W-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= write_entry;
    end

    assign memory[i] = word;
  end

  // read side
  logic [POINTER_W-1:0] write_gray_core;
  logic [POINTER_W-1:0] write_pointer_core;
  logic                 overflow_core;
  logic                 overflow_last;
  lane_state_t          state;
  lane_state_t          state_next;
  logic [COUNT_W-1:0]   reset_count;
  logic [POINTER_W:0]   read_pointer;
  logic [POINTER_W:0]   read_pointer_next;
  logic [ENTRY_W-1:0]   head_entry;
  logic [BEAT_W-1:0]    head_beat;
  logic                 head_available;
  logic                 head_frame;
  logic                 at_phase;
  logic                 read_beat;
  logic                 deliver;
  logic                 unlock;
  logic                 restart_any;

  pnrc_sync #(.WIDTH(POINTER_W)) u_write_pointer_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  pnrc_sync #(.WIDTH(1)) u_overflow_sync (
    .clk      (core_clk),
    .async_in (write_overflow),
    .sync_out (overflow_core)
  );

  // entries are read in core_clk only once the synchronized write pointer shows them written
  assign write_pointer_core = to_binary(write_gray_core);
  assign head_available = read_pointer[POINTER_W:1] != write_pointer_core;
  assign head_entry = memory[read_pointer[INDEX_W:1]];
  assign head_beat = read_pointer[0] ? head_entry[ENTRY_W-1:BEAT_W] : head_entry[BEAT_W-1:0];
  assign head_frame = head_beat[BEAT_W-1];
  assign at_phase = frame_count == phase;

  // lane events
  assign overflow = overflow_core && !overflow_last && state != LANE_RESET;
  assign unlock = state == LANE_RUN && !phase_valid;

  always_comb begin
    state_next = state;
    read_beat = 1'b0;
    deliver = 1'b0;
    underflow = 1'b0;
    frame_error = 1'b0;

    case (state)
      LANE_RESET: begin
        if (reset_count == COUNT_W'(RESET_CYCLES - 1) && write_gray_core == '0) begin
          state_next = LANE_ARM;
        end
      end

      LANE_ARM: begin
        if (write_gray_core != '0) begin
          state_next = LANE_SEARCH;
        end
      end

      LANE_SEARCH: begin
        if (head_available) begin
          if (!head_frame || !phase_valid) begin
            read_beat = 1'b1;
          end else if (at_phase) begin
            read_beat = 1'b1;
            deliver = 1'b1;
            state_next = LANE_RUN;
          end
        end
      end

      default: begin
        if (!head_available) begin
          underflow = 1'b1;
        end else if (head_frame != at_phase) begin
          frame_error = 1'b1;
        end else begin
          read_beat = 1'b1;
          deliver = 1'b1;
        end
      end
    endcase
  end

  assign restart_any = restart || unlock || overflow || underflow || frame_error;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= LANE_RESET;
      reset_count <= '0;
      read_pointer <= '0;
      read_gray <= '0;
      lane_reset_n <= 1'b0;
      overflow_last <= 1'b0;
      read_valid <= 1'b0;
      frame_seen <= 1'b0;
      frame_phase <= '0;
    end else begin
      overflow_last <= overflow_core;
      read_valid <= deliver && !restart_any;

      if (restart_any) begin
        state <= LANE_RESET;
        reset_count <= '0;
        read_pointer <= '0;
        read_gray <= '0;
        lane_reset_n <= 1'b0;
        frame_seen <= 1'b0;
      end else begin
        state <= state_next;
        lane_reset_n <= state_next != LANE_RESET;
        if (state == LANE_RESET && reset_count != COUNT_W'(RESET_CYCLES - 1)) begin
          reset_count <= reset_count + 1'b1;
        end
        if (read_beat) begin
          read_pointer <= read_pointer_next;
          read_gray <= to_gray(read_pointer_next[POINTER_W:1]);
        end
        if (state == LANE_SEARCH && head_available && head_frame && !frame_seen) begin
          frame_seen <= 1'b1;
          frame_phase <= frame_count;
        end
      end
    end
  end

  // read register
  always_ff @(posedge core_clk) begin
    if (deliver) begin
      read_data <= head_beat[LANE_W-1:0];
    end
  end

  assign lane_up = state == LANE_RUN;

endmodule
