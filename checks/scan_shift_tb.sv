`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 10;
  localparam string DESIGN = "pnrc_top";
`else
  localparam int CHAINS = 2;
  localparam string DESIGN = "pnrc_chan";
`endif

  localparam real SCAN_PERIOD = 5.0;
  localparam int EXTRA_BITS = 64;

  logic scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(SCAN_PERIOD / 2) scan_clock = ~scan_clock;

`ifdef TOP_LEVEL
  pnrc_top dut (
    .core_clk(scan_clock),
    .core_rst_n(1'b1),
    .pump_marker(1'b0),
    .herald_word(),
    .ctl_clk(scan_clock),
    .ctl_rst_n(1'b1),
    .s_axi_awaddr(16'h0),
    .s_axi_awprot(3'h0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_araddr(16'h0),
    .s_axi_arprot(3'h0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .fclk0(scan_clock),
    .fclk1(scan_clock),
    .fclk2(scan_clock),
    .fclk3(scan_clock),
    .adc0_data(32'h0),
    .adc1_data(32'h0),
    .adc2_data(32'h0),
    .adc3_data(32'h0),
    .adc0_frame(1'b0),
    .adc1_frame(1'b0),
    .adc2_frame(1'b0),
    .adc3_frame(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  pnrc_chan dut (
    .fclk(scan_clock),
    .adc_data(32'h0),
    .adc_frame(1'b0),
    .core_clk(scan_clock),
    .core_rst_n(1'b1),
    .cfg_enable(1'b0),
    .cfg_restart(1'b0),
    .cfg_frame_count(3'h0),
    .cfg_phase(3'h0),
    .cfg_phase_valid(1'b0),
    .cfg_switch(1'b0),
    .cfg_row_write(1'b0),
    .cfg_row_addr(2'h0),
    .cfg_row_data(64'h0),
    .res_valid(),
    .res_epoch(),
    .res_phase(),
    .res_amplitude(),
    .res_slope(),
    .res_abin(),
    .res_sbin(),
    .sts_lane_up(),
    .sts_epoch(),
    .sts_overflow(),
    .sts_underflow(),
    .sts_frame_error(),
    .sts_frame_seen(),
    .sts_frame_phase(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  int latency [CHAINS];
  int invert [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit sent [CHAINS][$];
  logic [30:0] pattern [CHAINS];

  initial begin
    int chains;
    int cycles;
    int failed;
    string lengths;

    // chain figures from the netlist trace
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("FAIL scan shift %s: the netlist trace gives no figures for %0d chains", DESIGN, CHAINS);
      $fatal(1);
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("FAIL scan shift %s: no figures for chain %0d", DESIGN, chain);
        $fatal(1);
      end
      cycles = (latency[chain] + length[chain] + EXTRA_BITS > cycles) ? latency[chain] + length[chain] + EXTRA_BITS : cycles;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      pattern[chain] = 31'h1A2B3C4D + 31'(chain * 7919);
    end

    // drive after each rising edge, sample before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge scan_clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(pattern[chain][0]);
        pattern[chain] = {pattern[chain][0] ^ pattern[chain][3], pattern[chain][30:1]};
      end
      #(SCAN_PERIOD - 1.5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= latency[chain] && cycle < latency[chain] + length[chain] + EXTRA_BITS) begin
          if (scan_out[chain] !== (sent[chain][cycle - latency[chain]] ^ invert[chain][0])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
    end

    // report
    failed = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d registers, %s, latency %0d cycles, %0d bits checked, %0d mismatches%s", chain,
               length[chain], invert[chain] ? "inverting" : "not inverting", latency[chain],
               length[chain] + EXTRA_BITS, mismatches[chain],
               first_mismatch[chain] < 0 ? "" : $sformatf(", first in cycle %0d", first_mismatch[chain]));
      lengths = {lengths, $sformatf(" %0d", length[chain])};
      if (mismatches[chain] != 0) failed++;
    end
    if (failed != 0) begin
      $display("FAIL scan shift %s: %0d of %0d chains wrong at scan_out, lengths%s, %0d shift cycles",
               DESIGN, failed, CHAINS, lengths, cycles);
      $fatal(1);
    end
    $display("PASS scan shift %s: %0d chains, lengths%s, %0d shift cycles at 200 MHz", DESIGN, CHAINS, lengths, cycles);
    $finish;
  end

endmodule
