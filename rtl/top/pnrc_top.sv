module pnrc_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pump_marker,
  output logic [23:0] herald_word,

  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        fclk0,
  input  logic        fclk1,
  input  logic        fclk2,
  input  logic        fclk3,
  input  logic [31:0] adc0_data,
  input  logic [31:0] adc1_data,
  input  logic [31:0] adc2_data,
  input  logic [31:0] adc3_data,
  input  logic        adc0_frame,
  input  logic        adc1_frame,
  input  logic        adc2_frame,
  input  logic        adc3_frame,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // resets
  logic core_hold_n;
  logic core_reset_n;
  logic ctl_hold_n;
  logic ctl_reset_n;

  // ctl domain
  logic         request_write;
  logic [4:0]   request_index;
  logic [31:0]  request_data;
  logic         local_write;
  logic [31:0]  local_read_data;
  logic         core_start;
  logic         core_done;
  logic         stage_load;
  logic [5:0]   load_set;
  logic [1:0]   load_channel;
  logic [127:0] stage;
  logic [11:0]  memory_address;

  // core domain control
  logic         core_request;
  logic         core_busy;
  logic         core_complete;
  logic         response_error;
  logic [23:0]  response_data;
  logic         memory_start;
  logic         memory_done;
  logic         memory_error;
  logic         row_valid;
  logic [127:0] row;
  logic [3:0]   channel_enable;
  logic         herald_enable;
  logic [19:0]  offset;
  logic [3:0]   wide;
  logic         switch_request;
  logic         load_request;
  logic         relock;
  logic [3:0]   lane_restart;
  logic [2:0]   frame_count;
  logic [2:0]   release_phase;
  logic         phase_locked;
  logic         marker;
  logic [3:0]   cfg_switch;
  logic         switch_busy;
  logic         epoch;
  logic [3:0]   cfg_valid;
  logic         load_busy;
  logic [3:0]   cfg_row_write;
  logic [1:0]   cfg_row_addr;
  logic [63:0]  cfg_row_data;
  logic [7:0]   bin_sequence;
  logic [23:0]  delay;
  logic [3:0]   delay_seen;
  logic [11:0]  class_code;

  // memory access
  logic [8:0]   access_request;
  logic         access_write;
  logic         access_clear;
  logic [7:0]   access_row;
  logic [127:0] access_data;
  logic [8:0]   access_accept;
  logic [8:0]   access_done;
  logic [63:0]  boundary_read_data [4];
  logic [127:0] histogram_read_data [4];
  logic [127:0] histogram_captured_data [4];
  logic [63:0]  template_read_data;
  logic [63:0]  template_captured_data;

  // partition results and status
  logic [3:0]   res_valid;
  logic [3:0]   res_epoch;
  logic [15:0]  res_slope [4];
  logic [5:0]   res_abin [4];
  logic [4:0]   res_sbin [4];
  logic [3:0]   sts_lane_up;
  logic [3:0]   sts_overflow;
  logic [3:0]   sts_underflow;
  logic [3:0]   sts_frame_error;
  logic [3:0]   sts_frame_seen;
  logic [11:0]  sts_frame_phase;
  logic [3:0]   lane_up;
  logic [3:0]   overflow;
  logic [3:0]   underflow;
  logic [3:0]   frame_error;
  logic [3:0]   frame_seen;
  logic [11:0]  arrival;

  // channel memories
  logic [3:0]   boundary_enable;
  logic [3:0]   boundary_write;
  logic [6:0]   boundary_address [4];
  logic [63:0]  boundary_write_data [4];
  logic [3:0]   histogram_enable;
  logic [3:0]   histogram_write;
  logic [7:0]   histogram_address [4];
  logic [127:0] histogram_write_data [4];

  pnrc_reset_control u_reset (
    .core_clk     (core_clk),
    .ctl_clk      (ctl_clk),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .core_hold_n  (core_hold_n),
    .core_reset_n (core_reset_n),
    .ctl_hold_n   (ctl_hold_n),
    .ctl_reset_n  (ctl_reset_n)
  );

  // register access
  pnrc_axi_slave u_axi (
    .ctl_clk         (ctl_clk),
    .ctl_hold_n      (ctl_hold_n),
    .ctl_reset_n     (ctl_reset_n),
    .core_hold_n     (core_hold_n),
    .core_reset_n    (core_reset_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request_write   (request_write),
    .request_index   (request_index),
    .request_data    (request_data),
    .local_write     (local_write),
    .local_read_data (local_read_data),
    .core_start      (core_start),
    .core_done       (core_done),
    .core_error      (response_error),
    .core_read_data  ({8'd0, response_data}),
    .core_row_valid  (row_valid),
    .stage_load      (stage_load)
  );

  pnrc_ctl_registers u_ctl_registers (
    .ctl_clk         (ctl_clk),
    .ctl_reset_n     (ctl_reset_n),
    .test_mode       (test_mode),
    .local_write     (local_write),
    .request_index   (request_index),
    .request_data    (request_data),
    .local_read_data (local_read_data),
    .stage_load      (stage_load),
    .core_row        (row),
    .load_set        (load_set),
    .load_channel    (load_channel),
    .stage           (stage),
    .memory_address  (memory_address)
  );

  pnrc_handshake u_handshake (
    .ctl_clk       (ctl_clk),
    .core_clk      (core_clk),
    .ctl_reset_n   (ctl_reset_n),
    .core_reset_n  (core_reset_n),
    .ctl_start     (core_start),
    .ctl_done      (core_done),
    .core_busy     (core_busy),
    .core_request  (core_request),
    .core_complete (core_complete)
  );

  pnrc_core_registers u_core_registers (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .test_mode      (test_mode),
    .request        (core_request),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_data   (request_data[12:0]),
    .busy           (core_busy),
    .complete       (core_complete),
    .response_error (response_error),
    .response_data  (response_data),
    .memory_start   (memory_start),
    .memory_done    (memory_done),
    .memory_error   (memory_error),
    .lane_up        (lane_up),
    .cfg_valid      (cfg_valid),
    .phase_locked   (phase_locked),
    .epoch          (epoch),
    .switch_busy    (switch_busy),
    .load_busy      (load_busy),
    .overflow       (overflow),
    .underflow      (underflow),
    .frame_error    (frame_error),
    .release_phase  (release_phase),
    .arrival        (arrival),
    .frame_seen     (frame_seen),
    .bin_sequence   (bin_sequence),
    .delay          (delay),
    .delay_seen     (delay_seen),
    .channel_enable (channel_enable),
    .herald_enable  (herald_enable),
    .offset         (offset),
    .wide           (wide),
    .switch_request (switch_request),
    .load_request   (load_request),
    .relock         (relock),
    .lane_restart   (lane_restart)
  );

  // lane phase and configuration epochs
  pnrc_frame_phase u_frame_phase (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .channel_enable (channel_enable),
    .frame_seen     (frame_seen),
    .arrival        (arrival),
    .relock         (relock),
    .frame_count    (frame_count),
    .release_phase  (release_phase),
    .locked         (phase_locked)
  );

  pnrc_switch_scheduler u_switch (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .switch_request (switch_request),
    .marker         (marker),
    .offset         (offset),
    .cfg_switch     (cfg_switch),
    .switch_busy    (switch_busy),
    .epoch          (epoch),
    .cfg_valid      (cfg_valid)
  );

  // software memory access
  pnrc_memory_access u_memory_access (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .test_mode           (test_mode),
    .start               (memory_start),
    .operation           (request_data[1:0]),
    .memory_address      (memory_address),
    .stage               (stage),
    .epoch               (epoch),
    .switch_busy         (switch_busy),
    .load_busy           (load_busy),
    .done                (memory_done),
    .error               (memory_error),
    .row_valid           (row_valid),
    .row                 (row),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_clear        (access_clear),
    .access_row          (access_row),
    .access_data         (access_data),
    .access_accept       (access_accept),
    .access_done         (access_done),
    .boundary_read_data  (boundary_read_data),
    .histogram_read_data (histogram_captured_data),
    .template_read_data  (template_captured_data)
  );

  // template store and loader
  logic        template_enable;
  logic        template_write;
  logic [7:0]  template_address;
  logic [63:0] template_write_data;

  pnrc_template_loader u_loader (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .test_mode      (test_mode),
    .load_request   (load_request),
    .load_set       (load_set),
    .load_channel   (load_channel),
    .load_busy      (load_busy),
    .access_request (access_request[8]),
    .access_write   (access_write),
    .access_row     (access_row),
    .access_data    (access_data[63:0]),
    .access_accept  (access_accept[8]),
    .access_done    (access_done[8]),
    .access_read_data (template_captured_data),
    .ram_enable     (template_enable),
    .ram_write      (template_write),
    .ram_address    (template_address),
    .ram_write_data (template_write_data),
    .ram_read_data  (template_read_data),
    .cfg_row_write  (cfg_row_write),
    .cfg_row_addr   (cfg_row_addr),
    .cfg_row_data   (cfg_row_data)
  );

  pnrc_template_ram u_tpl (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (template_enable),
    .write      (template_write),
    .address    (template_address),
    .write_data (template_write_data),
    .read_data  (template_read_data)
  );

  // time bins and herald
  pnrc_bin_tracker u_bin_tracker (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .pump_marker   (pump_marker),
    .marker        (marker),
    .class_code    (class_code),
    .offset        (offset),
    .wide          (wide),
    .herald_enable (herald_enable),
    .phase_locked  (phase_locked),
    .herald_word   (herald_word),
    .bin_sequence  (bin_sequence),
    .delay         (delay),
    .delay_seen    (delay_seen)
  );

  // top chains are stitched after placement
  assign scan_out[9:8] = 2'b00;

  // classifiers and histogram engines
  for (genvar k = 0; k < 4; k++) begin : g_channel
    pnrc_classifier u_classifier (
      .core_clk       (core_clk),
      .core_reset_n   (core_reset_n),
      .test_mode      (test_mode),
      .res_valid      (res_valid[k]),
      .res_epoch      (res_epoch[k]),
      .res_abin       (res_abin[k]),
      .res_slope      (res_slope[k]),
      .class_code     (class_code[3*k +: 3]),
      .access_request (access_request[k]),
      .access_write   (access_write),
      .access_row     (access_row[6:0]),
      .access_data    (access_data[63:0]),
      .access_accept  (access_accept[k]),
      .access_done    (access_done[k]),
      .ram_enable     (boundary_enable[k]),
      .ram_write      (boundary_write[k]),
      .ram_address    (boundary_address[k]),
      .ram_write_data (boundary_write_data[k]),
      .ram_read_data  (boundary_read_data[k])
    );

    pnrc_histogram u_histogram (
      .core_clk         (core_clk),
      .core_reset_n     (core_reset_n),
      .test_mode        (test_mode),
      .res_valid        (res_valid[k]),
      .res_abin         (res_abin[k]),
      .res_sbin         (res_sbin[k]),
      .access_request   (access_request[4 + k]),
      .access_write     (access_write),
      .access_clear     (access_clear),
      .access_row       (access_row),
      .access_data      (access_data),
      .access_accept    (access_accept[4 + k]),
      .access_done      (access_done[4 + k]),
      .access_read_data (histogram_captured_data[k]),
      .ram_enable       (histogram_enable[k]),
      .ram_write        (histogram_write[k]),
      .ram_address      (histogram_address[k]),
      .ram_write_data   (histogram_write_data[k]),
      .ram_read_data    (histogram_read_data[k])
    );
  end

  pnrc_boundary_ram u_bnd0 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (boundary_enable[0]),
    .write      (boundary_write[0]),
    .address    (boundary_address[0]),
    .write_data (boundary_write_data[0]),
    .read_data  (boundary_read_data[0])
  );

  pnrc_boundary_ram u_bnd1 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (boundary_enable[1]),
    .write      (boundary_write[1]),
    .address    (boundary_address[1]),
    .write_data (boundary_write_data[1]),
    .read_data  (boundary_read_data[1])
  );

  pnrc_boundary_ram u_bnd2 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (boundary_enable[2]),
    .write      (boundary_write[2]),
    .address    (boundary_address[2]),
    .write_data (boundary_write_data[2]),
    .read_data  (boundary_read_data[2])
  );

  pnrc_boundary_ram u_bnd3 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (boundary_enable[3]),
    .write      (boundary_write[3]),
    .address    (boundary_address[3]),
    .write_data (boundary_write_data[3]),
    .read_data  (boundary_read_data[3])
  );

  pnrc_histogram_ram u_hist0 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (histogram_enable[0]),
    .write      (histogram_write[0]),
    .address    (histogram_address[0]),
    .write_data (histogram_write_data[0]),
    .read_data  (histogram_read_data[0])
  );

  pnrc_histogram_ram u_hist1 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (histogram_enable[1]),
    .write      (histogram_write[1]),
    .address    (histogram_address[1]),
    .write_data (histogram_write_data[1]),
    .read_data  (histogram_read_data[1])
  );

  pnrc_histogram_ram u_hist2 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (histogram_enable[2]),
    .write      (histogram_write[2]),
    .address    (histogram_address[2]),
    .write_data (histogram_write_data[2]),
    .read_data  (histogram_read_data[2])
  );

  pnrc_histogram_ram u_hist3 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .enable     (histogram_enable[3]),
    .write      (histogram_write[3]),
    .address    (histogram_address[3]),
    .write_data (histogram_write_data[3]),
    .read_data  (histogram_read_data[3])
  );

  // partition status register
  // every status output is registered here before any use, because the
  // register file and the phase lock lie up to 300 um from the partitions
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_up <= '0;
      overflow <= '0;
      underflow <= '0;
      frame_error <= '0;
      frame_seen <= '0;
      arrival <= '0;
    end else begin
      lane_up <= sts_lane_up;
      overflow <= sts_overflow;
      underflow <= sts_underflow;
      frame_error <= sts_frame_error;
      frame_seen <= sts_frame_seen;
      arrival <= sts_frame_phase;
    end
  end

  // partitions, whose phase, amplitude and epoch status the top does not use
  /* verilator lint_off PINCONNECTEMPTY */
  pnrc_chan u_chan0 (
    .fclk            (fclk0),
    .adc_data        (adc0_data),
    .adc_frame       (adc0_frame),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .cfg_enable      (channel_enable[0]),
    .cfg_restart     (lane_restart[0]),
    .cfg_frame_count (frame_count),
    .cfg_phase       (release_phase),
    .cfg_phase_valid (phase_locked),
    .cfg_switch      (cfg_switch[0]),
    .cfg_row_write   (cfg_row_write[0]),
    .cfg_row_addr    (cfg_row_addr),
    .cfg_row_data    (cfg_row_data),
    .res_valid       (res_valid[0]),
    .res_epoch       (res_epoch[0]),
    .res_phase       (),
    .res_amplitude   (),
    .res_slope       (res_slope[0]),
    .res_abin        (res_abin[0]),
    .res_sbin        (res_sbin[0]),
    .sts_lane_up     (sts_lane_up[0]),
    .sts_epoch       (),
    .sts_overflow    (sts_overflow[0]),
    .sts_underflow   (sts_underflow[0]),
    .sts_frame_error (sts_frame_error[0]),
    .sts_frame_seen  (sts_frame_seen[0]),
    .sts_frame_phase (sts_frame_phase[2:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  pnrc_chan u_chan1 (
    .fclk            (fclk1),
    .adc_data        (adc1_data),
    .adc_frame       (adc1_frame),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .cfg_enable      (channel_enable[1]),
    .cfg_restart     (lane_restart[1]),
    .cfg_frame_count (frame_count),
    .cfg_phase       (release_phase),
    .cfg_phase_valid (phase_locked),
    .cfg_switch      (cfg_switch[1]),
    .cfg_row_write   (cfg_row_write[1]),
    .cfg_row_addr    (cfg_row_addr),
    .cfg_row_data    (cfg_row_data),
    .res_valid       (res_valid[1]),
    .res_epoch       (res_epoch[1]),
    .res_phase       (),
    .res_amplitude   (),
    .res_slope       (res_slope[1]),
    .res_abin        (res_abin[1]),
    .res_sbin        (res_sbin[1]),
    .sts_lane_up     (sts_lane_up[1]),
    .sts_epoch       (),
    .sts_overflow    (sts_overflow[1]),
    .sts_underflow   (sts_underflow[1]),
    .sts_frame_error (sts_frame_error[1]),
    .sts_frame_seen  (sts_frame_seen[1]),
    .sts_frame_phase (sts_frame_phase[5:3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  pnrc_chan u_chan2 (
    .fclk            (fclk2),
    .adc_data        (adc2_data),
    .adc_frame       (adc2_frame),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .cfg_enable      (channel_enable[2]),
    .cfg_restart     (lane_restart[2]),
    .cfg_frame_count (frame_count),
    .cfg_phase       (release_phase),
    .cfg_phase_valid (phase_locked),
    .cfg_switch      (cfg_switch[2]),
    .cfg_row_write   (cfg_row_write[2]),
    .cfg_row_addr    (cfg_row_addr),
    .cfg_row_data    (cfg_row_data),
    .res_valid       (res_valid[2]),
    .res_epoch       (res_epoch[2]),
    .res_phase       (),
    .res_amplitude   (),
    .res_slope       (res_slope[2]),
    .res_abin        (res_abin[2]),
    .res_sbin        (res_sbin[2]),
    .sts_lane_up     (sts_lane_up[2]),
    .sts_epoch       (),
    .sts_overflow    (sts_overflow[2]),
    .sts_underflow   (sts_underflow[2]),
    .sts_frame_error (sts_frame_error[2]),
    .sts_frame_seen  (sts_frame_seen[2]),
    .sts_frame_phase (sts_frame_phase[8:6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  pnrc_chan u_chan3 (
    .fclk            (fclk3),
    .adc_data        (adc3_data),
    .adc_frame       (adc3_frame),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .cfg_enable      (channel_enable[3]),
    .cfg_restart     (lane_restart[3]),
    .cfg_frame_count (frame_count),
    .cfg_phase       (release_phase),
    .cfg_phase_valid (phase_locked),
    .cfg_switch      (cfg_switch[3]),
    .cfg_row_write   (cfg_row_write[3]),
    .cfg_row_addr    (cfg_row_addr),
    .cfg_row_data    (cfg_row_data),
    .res_valid       (res_valid[3]),
    .res_epoch       (res_epoch[3]),
    .res_phase       (),
    .res_amplitude   (),
    .res_slope       (res_slope[3]),
    .res_abin        (res_abin[3]),
    .res_sbin        (res_sbin[3]),
    .sts_lane_up     (sts_lane_up[3]),
    .sts_epoch       (),
    .sts_overflow    (sts_overflow[3]),
    .sts_underflow   (sts_underflow[3]),
    .sts_frame_error (sts_frame_error[3]),
    .sts_frame_seen  (sts_frame_seen[3]),
    .sts_frame_phase (sts_frame_phase[11:9]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
