`timescale 1ns / 1ps

module reset_tb;

`ifdef TOP_LEVEL
  localparam int CONTROLS = 33;
  localparam string DESIGN = "pnrc_top";
  localparam string RESETS = "core_rst_n held 40 core cycles and ctl_rst_n 8 ctl cycles";
`else
  localparam int CONTROLS = 12;
  localparam string DESIGN = "pnrc_chan";
  localparam string RESETS = "core_rst_n held 40 core cycles";
`endif
`ifdef NETLIST
  localparam string SOURCE = "netlist";
`else
  localparam string SOURCE = "RTL";
`endif

`ifndef CORE_PERIOD_NS
`define CORE_PERIOD_NS 0.8889
`endif
  localparam real CORE_PERIOD = `CORE_PERIOD_NS;
  localparam real CTL_PERIOD = 2 * CORE_PERIOD;
  localparam real LANE_PERIOD = 2 * CORE_PERIOD;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int CTL_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 100;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic [3:0] lane_clock = '0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  wire [CONTROLS-1:0] controls;
  string control_names [CONTROLS];

  // ctl_clk rises with every second core_clk edge
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CTL_PERIOD / 2) ctl_clk = ~ctl_clk;

  // lanes run apart from the core clock and from each other
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    initial begin
      #(0.23 + 0.31 * lane);
      forever #(LANE_PERIOD / 2) lane_clock[lane] = ~lane_clock[lane];
    end
  end

`ifdef TOP_LEVEL
  wire [23:0] herald_word;
  wire [1:0] bresp;
  wire [1:0] rresp;
  wire awready;
  wire wready;
  wire bvalid;
  wire arready;
  wire rvalid;

  pnrc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pump_marker(1'b0),
    .herald_word(herald_word),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .s_axi_awaddr(16'h0),
    .s_axi_awprot(3'h0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(awready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(16'h0),
    .s_axi_arprot(3'h0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(arready),
    .s_axi_rdata(),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(1'b1),
    .fclk0(lane_clock[0]),
    .fclk1(lane_clock[1]),
    .fclk2(lane_clock[2]),
    .fclk3(lane_clock[3]),
    .adc0_data(32'h0),
    .adc1_data(32'h0),
    .adc2_data(32'h0),
    .adc3_data(32'h0),
    .adc0_frame(1'b0),
    .adc1_frame(1'b0),
    .adc2_frame(1'b0),
    .adc3_frame(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'h0),
    .scan_out()
  );

  assign controls = {herald_word, awready, wready, bvalid, bresp, arready, rvalid, rresp};

  initial begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      control_names[CONTROLS - 1 - bit_index] = $sformatf("herald_word[%0d]", 23 - bit_index);
    end
    control_names[8] = "s_axi_awready";
    control_names[7] = "s_axi_wready";
    control_names[6] = "s_axi_bvalid";
    control_names[5] = "s_axi_bresp[1]";
    control_names[4] = "s_axi_bresp[0]";
    control_names[3] = "s_axi_arready";
    control_names[2] = "s_axi_rvalid";
    control_names[1] = "s_axi_rresp[1]";
    control_names[0] = "s_axi_rresp[0]";
  end
`else
  wire res_valid;
  wire lane_up;
  wire epoch;
  wire overflow;
  wire underflow;
  wire frame_error;
  wire frame_seen;
  wire [2:0] frame_phase;
  wire [1:0] scan_out;

  pnrc_chan dut (
    .fclk(lane_clock[0]),
    .adc_data(32'h0),
    .adc_frame(1'b0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_enable(1'b0),
    .cfg_restart(1'b0),
    .cfg_frame_count(3'h0),
    .cfg_phase(3'h0),
    .cfg_phase_valid(1'b0),
    .cfg_switch(1'b0),
    .cfg_row_write(1'b0),
    .cfg_row_addr(2'h0),
    .cfg_row_data(64'h0),
    .res_valid(res_valid),
    .res_epoch(),
    .res_phase(),
    .res_amplitude(),
    .res_slope(),
    .res_abin(),
    .res_sbin(),
    .sts_lane_up(lane_up),
    .sts_epoch(epoch),
    .sts_overflow(overflow),
    .sts_underflow(underflow),
    .sts_frame_error(frame_error),
    .sts_frame_seen(frame_seen),
    .sts_frame_phase(frame_phase),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'h0),
    .scan_out(scan_out)
  );

  assign controls = {res_valid, lane_up, epoch, overflow, underflow, frame_error, frame_seen, frame_phase, scan_out};

  initial begin
    control_names[11] = "res_valid";
    control_names[10] = "sts_lane_up";
    control_names[9] = "sts_epoch";
    control_names[8] = "sts_overflow";
    control_names[7] = "sts_underflow";
    control_names[6] = "sts_frame_error";
    control_names[5] = "sts_frame_seen";
    control_names[4] = "sts_frame_phase[2]";
    control_names[3] = "sts_frame_phase[1]";
    control_names[2] = "sts_frame_phase[0]";
    control_names[1] = "scan_out[1]";
    control_names[0] = "scan_out[0]";
  end
`endif

  // each reset released on a falling edge of its own clock
  initial begin
    repeat (CTL_RESET_CYCLES) @(posedge ctl_clk);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];

  initial begin
    int unknown_outputs;
    string names;

    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end

    // every core cycle from the release of the later reset
    wait (core_rst_n && ctl_rst_n);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      #(CORE_PERIOD / 4);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end
      end
    end

    unknown_outputs = 0;
    names = "";
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_cycles[index] != 0) begin
        unknown_outputs++;
        names = {names, " ", control_names[index]};
        $display("%s unknown in %0d of %0d cycles, first %0d cycles after reset", control_names[index],
                 unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
      end
    end
    if (unknown_outputs != 0) begin
      $display("FAIL reset %s %s: %0d of %0d control outputs unknown after %s:%s",
               DESIGN, SOURCE, unknown_outputs, CONTROLS, RESETS, names);
      $fatal(1);
    end
    $display("PASS reset %s %s: 0 of %0d control outputs unknown in %0d core cycles after %s",
             DESIGN, SOURCE, CONTROLS, CHECK_CYCLES, RESETS);
    $finish;
  end

endmodule
