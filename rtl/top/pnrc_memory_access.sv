module pnrc_memory_access (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         test_mode,

  input  logic         start,
  input  logic [1:0]   operation,
  input  logic [11:0]  memory_address,
  input  logic [127:0] stage,
  input  logic         epoch,
  input  logic         switch_busy,
  input  logic         load_busy,
  output logic         done,
  output logic         error,
  output logic         row_valid,
  output logic [127:0] row,

  output logic [8:0]   access_request,
  output logic         access_write,
  output logic         access_clear,
  output logic [7:0]   access_row,
  output logic [127:0] access_data,
  input  logic [8:0]   access_accept,
  input  logic [8:0]   access_done,
  input  logic [63:0]  boundary_read_data [4],
  input  logic [127:0] histogram_read_data [4],
  input  logic [63:0]  template_read_data
);

  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;
  localparam logic [1:0] READ_CLEAR = 2'd3;

  logic [3:0]   target;
  logic         boundary;
  logic         histogram;
  logic         template_store;
  logic         allowed;
  logic         waiting;
  logic         reading;
  logic         payload_clk;
  logic         row_clk;
  logic         row_enable;
  logic [127:0] selected_data;

  // refusal rules
  assign target = memory_address[11:8];
  assign boundary = (target <= 4'd3);
  assign histogram = (target >= 4'd4) && (target <= 4'd7);
  assign template_store = (target == 4'd8);

  always_comb begin
    case (operation)
      READ: allowed = boundary || histogram || template_store;
      WRITE: allowed = (boundary && !switch_busy && (memory_address[6] != epoch)) || histogram || (template_store && !load_busy);
      READ_CLEAR: allowed = histogram;
      default: allowed = 1'b0;
    endcase
  end

  // request payload, loaded once per access
  pnrc_clock_gate u_payload_gate (
    .clk       (core_clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    access_row <= memory_address[7:0];
    access_data <= stage;
    access_write <= (operation == WRITE);
    access_clear <= (operation == READ_CLEAR);
  end

  // request to the selected memory until it is accepted
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      access_request <= '0;
      waiting <= 1'b0;
      reading <= 1'b0;
    end else if (start && allowed) begin
      access_request <= 9'(1) << target;
      waiting <= 1'b1;
      reading <= (operation != WRITE);
    end else begin
      access_request <= access_request & ~access_accept;
      if (access_done != '0) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= (start && !allowed) || (waiting && (access_done != '0));
      if (start) begin
        error <= !allowed;
      end
    end
  end

  // read data, valid in the cycle in which the memory reports done
  always_comb begin
    selected_data = '0;
    for (int k = 0; k < 4; k++) begin
      if (access_done[k]) begin
        selected_data = selected_data | {64'd0, boundary_read_data[k]};
      end
      if (access_done[k + 4]) begin
        selected_data = selected_data | histogram_read_data[k];
      end
    end
    if (access_done[8]) begin
      selected_data = selected_data | {64'd0, template_read_data};
    end
  end

  assign row_enable = waiting && reading && (access_done != '0);

  pnrc_clock_gate u_row_gate (
    .clk       (core_clk),
    .enable    (row_enable),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= selected_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      row_valid <= 1'b0;
    end else if (start) begin
      row_valid <= 1'b0;
    end else if (row_enable) begin
      row_valid <= 1'b1;
    end
  end

endmodule
