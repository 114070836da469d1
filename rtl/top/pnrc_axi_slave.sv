module pnrc_axi_slave (
  input  logic        ctl_clk,
  input  logic        ctl_hold_n,
  input  logic        ctl_reset_n,
  input  logic        core_hold_n,
  input  logic        core_reset_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request_write,
  output logic [4:0]  request_index,
  output logic [31:0] request_data,

  output logic        local_write,
  input  logic [31:0] local_read_data,

  output logic        core_start,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_read_data,
  input  logic        core_row_valid,
  output logic        stage_load
);

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    DECODE,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic [15:0] address;
  logic [3:0]  strobe;
  logic        open;
  logic        listed;
  logic        local_register;
  logic        refused;
  logic        write_error;
  logic        read_error;

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  assign open = ctl_hold_n && ctl_reset_n && core_hold_n && core_reset_n;

  // address decode
  assign request_index = address[6:2];

  always_comb begin
    case (request_index)
      5'd0, 5'd5, 5'd16, 5'd17, 5'd18, 5'd19, 5'd20: local_register = 1'b1;
      default: local_register = 1'b0;
    endcase
  end

  assign listed = (address[15:7] == '0) && (request_index <= 5'd21);
  assign refused = !listed || (address[1:0] != 2'b00) || (request_write && (strobe != 4'b1111));

  assign local_write = (state == DECODE) && request_write && !refused && local_register;
  assign core_start = (state == DECODE) && !refused && !local_register;
  // load the row only when answering a MEM_OP write, because row_valid stays set
  // through every later core register access until the next memory operation
  assign stage_load = (state == WAIT_CORE) && request_write && (request_index == 5'd21) && core_reset_n && core_done && !core_error && core_row_valid;

  // transaction sequence
  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      write_error <= 1'b0;
      read_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (open && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= ACCEPT_WRITE;
          end else if (open && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= ACCEPT_READ;
          end
        end

        ACCEPT_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          state <= DECODE;
        end

        ACCEPT_READ: begin
          s_axi_arready <= 1'b0;
          state <= DECODE;
        end

        DECODE: begin
          if (refused || local_register) begin
            s_axi_bvalid <= request_write;
            s_axi_rvalid <= !request_write;
            write_error <= refused;
            read_error <= refused;
            state <= RESPOND;
          end else begin
            state <= WAIT_CORE;
          end
        end

        // a core reset that catches an access still waiting ends it with SLVERR
        WAIT_CORE: begin
          if (!core_reset_n || core_done) begin
            s_axi_bvalid <= request_write;
            s_axi_rvalid <= !request_write;
            write_error <= !core_reset_n || core_error;
            read_error <= !core_reset_n || core_error;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request capture
  always_ff @(posedge ctl_clk) begin
    if (state == ACCEPT_WRITE) begin
      address <= s_axi_awaddr;
      request_data <= s_axi_wdata;
      strobe <= s_axi_wstrb;
    end else if (state == ACCEPT_READ) begin
      address <= s_axi_araddr;
      strobe <= 4'b1111;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      request_write <= 1'b0;
    end else if (state == ACCEPT_WRITE) begin
      request_write <= 1'b1;
    end else if (state == ACCEPT_READ) begin
      request_write <= 1'b0;
    end
  end

  // read data
  always_ff @(posedge ctl_clk) begin
    if (state == DECODE) begin
      s_axi_rdata <= (refused || !local_register) ? '0 : local_read_data;
    end else if ((state == WAIT_CORE) && core_reset_n && core_done && !core_error) begin
      s_axi_rdata <= core_read_data;
    end
  end

endmodule
