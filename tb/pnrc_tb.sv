`timescale 1ns/1ps

module pnrc_tb;

  import pnrc_pkg::*;
  import pnrc_model::*;

  localparam int STREAM_LENGTH = 1 << 22;
  localparam int MAX_FAILURES = 20;
  localparam int SWITCH_CANDIDATES = 7;
  localparam int SQUEEZE_BEATS = 32;

  // ctl cycles for a switch to end with no pulses in flight, which covers one marker interval, an OFFSET of 31
  // and the latency bound
  localparam int SWITCH_SETTLE = 48;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] STICKY = 16'h000C;
  localparam logic [15:0] COMMAND = 16'h0010;
  localparam logic [15:0] LOAD_SEL = 16'h0014;
  localparam logic [15:0] PHASE = 16'h0018;
  localparam logic [15:0] BIN_SEQ = 16'h001C;
  localparam logic [15:0] OFFSET0 = 16'h0020;
  localparam logic [15:0] DELAY0 = 16'h0030;
  localparam logic [15:0] STAGE0 = 16'h0040;
  localparam logic [15:0] MEM_ADDR = 16'h0050;
  localparam logic [15:0] MEM_OP = 16'h0054;

  localparam logic [31:0] ID_VALUE = 32'h504E5243;

  localparam int TARGET_HISTOGRAM = 4;
  localparam int TARGET_TEMPLATE = 8;

  localparam int SET_A = 5;
  localparam int SET_B = 9;
  localparam int SET_SATURATE = 17;
  localparam int SET_NEGATIVE = 33;
  localparam int SET_SHORT = 62;
  localparam int SET_WIDE = 45;
  localparam int SET_FINE = 50;
  localparam int SET_PEAK = 51;
  localparam int SET_EXACT = 53;
  localparam int SET_SIGNED = 38;

  // run settings
  string test_name;
  int unsigned seed;
  real period;
  real origin;
  int cycle;
  int failures;
  int checks;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic pump_marker;
  logic [23:0] herald_word;
  logic ctl_clk;
  logic ctl_rst_n;
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic test_mode;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  // port values as the bench class sets them
  logic drive_core_rst_n;
  logic drive_ctl_rst_n;
  logic [15:0] drive_s_axi_awaddr;
  logic [2:0] drive_s_axi_awprot;
  logic drive_s_axi_awvalid;
  logic [31:0] drive_s_axi_wdata;
  logic [3:0] drive_s_axi_wstrb;
  logic drive_s_axi_wvalid;
  logic drive_s_axi_bready;
  logic [15:0] drive_s_axi_araddr;
  logic [2:0] drive_s_axi_arprot;
  logic drive_s_axi_arvalid;
  logic drive_s_axi_rready;

  pnrc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pump_marker   (pump_marker),
    .herald_word   (herald_word),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .fclk0         (lane[0].clock),
    .fclk1         (lane[1].clock),
    .fclk2         (lane[2].clock),
    .fclk3         (lane[3].clock),
    .adc0_data     (lane[0].data),
    .adc1_data     (lane[1].data),
    .adc2_data     (lane[2].data),
    .adc3_data     (lane[3].data),
    .adc0_frame    (lane[0].frame),
    .adc1_frame    (lane[1].frame),
    .adc2_frame    (lane[2].frame),
    .adc3_frame    (lane[3].frame),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // random numbers of the bench's own, so that every simulator gives the same run
  int unsigned random_state;

  // clocks
  bit settings_ready;

  // lanes
  real lane_delay [4];
  bit lane_stopped [4];
  int frame_extra_beat [4] = '{default: -1};
  lane_stream streams [4];
  lane_model models [4];

  // a lane runs squeeze_frames frames early, gains a quarter period a beat from beat squeeze_first up to one
  // frame more, and from beat squeeze_last pauses to give them all back
  int squeeze_frames [4];
  int squeeze_first [4];
  int squeeze_last [4];

  // markers
  bit marker_at [int];
  int marker_count;

  // herald checker
  typedef struct {
    logic [23:0] word;
    int hypotheses;
    bit optional;
    int bin;
  } herald_expect_t;

  herald_expect_t herald_expect [int][$];
  logic [23:0] herald_seen [int];
  bit herald_zero_strict;
  int hypotheses_alive;
  int heralds_checked;
  int heralds_valid;

  // AXI4-Lite master
  bit axi_busy;
  int axi_accept_cycle;
  int axi_answer_cycle;
  int memory_accept_cycle;
  int memory_answer_cycle;
  int axi_count;
  bit axi_abandon;

  // one process drives the bus, so the long handshake code exists once
  bit engine_start;
  bit engine_done;
  bit engine_write;
  logic [15:0] engine_address;
  logic [31:0] engine_data;
  logic [3:0] engine_strobe;
  logic [1:0] engine_response;
  bit engine_answered;

  // software's model of the registers
  logic [31:0] ctrl_value;
  bit epoch;
  bit [3:0] cfg_valid;
  int offset_value [4];
  bit offset_wide [4];
  int result_lead [4];
  logic [31:0] load_sel_value;
  logic [31:0] stage_value [4];
  logic [31:0] mem_addr_value;

  // memory contents as software wrote them
  logic [63:0] template_row [256];
  bit template_written [256];
  logic [63:0] bank_row [4][128];
  bit bank_written [4][128];
  int set_of_buffer [4][2];

  // histogram counts
  typedef struct {
    int cycle;
    int lane;
    bit certain;
  } count_event_t;

  typedef struct {
    int key;
    count_event_t entry;
  } count_record_t;

  int count_base [4][256][8];
  bit count_known [4][256];
  count_event_t count_events [int][$];

  // counts of a trial model go here instead, until the trial is chosen
  bit recording;
  count_record_t recorded_counts [$];

  // time bins
  typedef struct {
    int marker;
    int sequence_number;
    int code [4];
    int edge_sample [4];
    bit settled;
    bit expected;
    int herald_cycle;
  } bin_t;

  bin_t time_bins [$];
  int settled_bins;
  int class_lead [4];
  int calibration_start;
  int calibration_marker;

  // latency and throughput
  int latency_worst;
  int latency_by_phase [4][4];
  int classified [4];
  int measure_first_cycle;
  int measure_last_cycle;
  bit measuring;
  int sustained_first_cycle;
  int sustained_last_cycle;

  bit heralds_on;
  bit heralds_uncertain;

  // traffic
  bit lane_quiet [4];
  int photon_pattern;

  int next_marker;

  // start of full-scale negative pulses relative to the calibrated pulse, 0 for ordinary pulses
  int full_scale_lead;

  // markers every eight cycles until stopped, for switches outside traffic
  bit idle_markers;

  bit [3:0] lanes_enabled;

  // traffic planned ahead in the background
  bit traffic_on;

  // an fclk edge too close to a core edge for the buffer's timing rules
  bit edges_meet;

  // reset sweeps
  int reset_fall_cycle;
  int core_resets_checked;
  bit [7:0] herald_offsets_hit;

  // accesses to core-domain registers completed since the bench last applied a reset
  int core_accesses;

  // answer time of a read-and-clear with no count in flight
  int clear_latency;

  class bench;

    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function real random_real(real low, real high);
      return low + (high - low) * real'(random_word() % 1000000) / 1000000.0;
    endfunction

    // reporting
    task fail(string message);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (failures >= MAX_FAILURES)
        finish_run();
    endtask

    task check(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endtask

    task finish_run();
      $display("checks %0d failures %0d", checks, failures);
      if (failures == 0)
        $display("BENCH PASS");
      $finish;
    endtask

    task wait_until(real moment);
      if (moment > $realtime)
        #(moment - $realtime);
    endtask

    task wait_cycles(int count);
      repeat (count)
        @(posedge core_clk);
    endtask

    task wait_cycle(int target);
      while (cycle < target)
        @(posedge core_clk);
    endtask

    function int stream_sample(int k, int n);
      if (n < 0 || n >= STREAM_LENGTH)
        return 0;
      return int'(streams[k].samples[n]);
    endfunction

    function real beat_time(int k, int beat);
      return origin + beat * period + lane_delay[k] - squeeze_of(k, beat);
    endfunction

    function real squeeze_of(int k, int beat);
      int quarters;
      if (beat >= squeeze_last[k])
        return 0.0;
      quarters = beat - squeeze_first[k];
      if (quarters < 0)
        quarters = 0;
      if (quarters > SQUEEZE_BEATS)
        quarters = SQUEEZE_BEATS;
      return 0.25 * period * quarters + FRAME_BEATS * period * squeeze_frames[k];
    endfunction

    // a marker high at the pin in cycle m - 1 opens its bin in cycle m
    function int add_marker(int m);
      marker_at[m] = 1'b1;
      return marker_count++;
    endfunction

    task observe_herald(int now, logic [23:0] word);
      int matched;
      bit listed;
      herald_expect_t entries [$];
      if ($isunknown(word)) begin
        if (core_rst_n === 1'b1 && herald_zero_strict)
          fail($sformatf("herald_word unknown: %h", word));
        return;
      end
      if (word[23])
        heralds_valid++;
      listed = herald_expect.exists(now);
      if (!listed) begin
        if (herald_zero_strict && word != 0)
          fail($sformatf("unexpected herald %h", word));
        return;
      end
      matched = 0;
      entries = herald_expect[now];
      herald_seen[entries[0].bin] = word;
      foreach (entries[i]) begin
        herald_expect_t entry;
        entry = entries[i];
        if (word == entry.word || (entry.optional && word == 0))
          matched |= entry.hypotheses;
        if (word == entry.word && word != 0)
          herald_observed(now, entry.bin);
      end
      heralds_checked++;
      checks++;
      if ((matched & hypotheses_alive) == 0) begin
        string expected;
        expected = "";
        foreach (entries[i])
          if (entries[i].hypotheses & hypotheses_alive)
            expected = {expected, $sformatf(" %h%s", entries[i].word, entries[i].optional ? "(or 0)" : "")};
        fail($sformatf("herald %h, expected%s", word, expected));
      end
      else
        hypotheses_alive &= matched;
      herald_expect.delete(now);
    endtask

    task axi_lock();
      while (axi_busy)
        @(posedge ctl_clk);
      axi_busy = 1'b1;
    endtask

    task axi_unlock();
      axi_busy = 1'b0;
    endtask

    // drive just after a ctl_clk edge, sample just before the next one
    task ctl_drive_point();
      @(posedge ctl_clk);
      #(0.05);
    endtask

    task ctl_sample_point();
      wait_until($realtime + 2 * period - 0.1);
    endtask

    task axi_idle();
      drive_s_axi_awvalid = 1'b0;
      drive_s_axi_wvalid = 1'b0;
      drive_s_axi_arvalid = 1'b0;
      drive_s_axi_bready = 1'b0;
      drive_s_axi_rready = 1'b0;
      drive_s_axi_awprot = 3'b000;
      drive_s_axi_arprot = 3'b000;
      drive_s_axi_awaddr = '0;
      drive_s_axi_araddr = '0;
      drive_s_axi_wdata = '0;
      drive_s_axi_wstrb = '0;
    endtask

    function bit core_domain(logic [15:0] address);
      case (address)
        CTRL, STATUS, STICKY, COMMAND, PHASE, BIN_SEQ, MEM_OP: return 1'b1;
        default: return address[1:0] == 2'b00 && address >= OFFSET0 && address < STAGE0;
      endcase
    endfunction

    task axi_write_raw(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe,
                       output logic [1:0] response, output bit answered);
      int waited;
      answered = 1'b0;
      response = 2'bxx;
      ctl_drive_point();
      drive_s_axi_awaddr = address;
      drive_s_axi_awprot = 3'(random_range(0, 7));
      drive_s_axi_wdata = value;
      drive_s_axi_wstrb = strobe;
      drive_s_axi_awvalid = 1'b1;
      drive_s_axi_wvalid = 1'b1;
      waited = 0;
      forever begin
        ctl_sample_point();
        if (axi_abandon)
          break;
        if (s_axi_awready !== s_axi_wready)
          fail($sformatf("write to %h: awready %b and wready %b differ", address, s_axi_awready, s_axi_wready));
        if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
          break;
        if (++waited > 4000) begin
          fail($sformatf("write to %h never accepted", address));
          break;
        end
        ctl_drive_point();
      end
      axi_accept_cycle = cycle;
      ctl_drive_point();
      drive_s_axi_awvalid = 1'b0;
      drive_s_axi_wvalid = 1'b0;
      drive_s_axi_bready = 1'b1;
      waited = 0;
      if (!axi_abandon) begin
        forever begin
          ctl_sample_point();
          if (axi_abandon)
            break;
          if (s_axi_bvalid === 1'b1) begin
            response = s_axi_bresp;
            answered = 1'b1;
            break;
          end
          if (++waited > 4000) begin
            fail($sformatf("write to %h never answered", address));
            break;
          end
          ctl_drive_point();
        end
      end
      axi_answer_cycle = cycle;
      if (answered && core_domain(address))
        core_accesses++;
      ctl_drive_point();
      drive_s_axi_bready = 1'b0;
      axi_count++;
    endtask

    task axi_read_raw(input logic [15:0] address, output logic [31:0] value,
                      output logic [1:0] response, output bit answered);
      int waited;
      answered = 1'b0;
      value = 'x;
      response = 2'bxx;
      ctl_drive_point();
      drive_s_axi_araddr = address;
      drive_s_axi_arprot = 3'(random_range(0, 7));
      drive_s_axi_arvalid = 1'b1;
      waited = 0;
      forever begin
        ctl_sample_point();
        if (axi_abandon)
          break;
        if (s_axi_arready === 1'b1)
          break;
        if (++waited > 4000) begin
          fail($sformatf("read of %h never accepted", address));
          break;
        end
        ctl_drive_point();
      end
      axi_accept_cycle = cycle;
      ctl_drive_point();
      drive_s_axi_arvalid = 1'b0;
      drive_s_axi_rready = 1'b1;
      waited = 0;
      if (!axi_abandon) begin
        forever begin
          ctl_sample_point();
          if (axi_abandon)
            break;
          if (s_axi_rvalid === 1'b1) begin
            value = s_axi_rdata;
            response = s_axi_rresp;
            answered = 1'b1;
            break;
          end
          if (++waited > 4000) begin
            fail($sformatf("read of %h never answered", address));
            break;
          end
          ctl_drive_point();
        end
      end
      axi_answer_cycle = cycle;
      if (answered && core_domain(address))
        core_accesses++;
      ctl_drive_point();
      drive_s_axi_rready = 1'b0;
      axi_count++;
    endtask

    task axi_transfer(input bit write, input logic [15:0] address, inout logic [31:0] value,
                      input logic [3:0] strobe, output logic [1:0] response, output bit answered);
      engine_write = write;
      engine_address = address;
      engine_data = value;
      engine_strobe = strobe;
      engine_done = 1'b0;
      engine_start = 1'b1;
      wait (engine_done);
      value = engine_data;
      response = engine_response;
      answered = engine_answered;
    endtask

    task axi_write_word(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe,
                        output logic [1:0] response, output bit answered);
      logic [31:0] data_word;
      data_word = value;
      axi_transfer(1'b1, address, data_word, strobe, response, answered);
    endtask

    task write_expect(logic [15:0] address, logic [31:0] value, logic [1:0] expected, logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      bit answered;
      axi_lock();
      axi_write_word(address, value, strobe, response, answered);
      axi_unlock();
      check(answered && response === expected,
            $sformatf("write %h to %h: response %b, expected %b", value, address, response, expected));
    endtask

    task write_register(logic [15:0] address, logic [31:0] value);
      write_expect(address, value, OKAY);
    endtask

    task read_register(logic [15:0] address, output logic [31:0] value);
      logic [1:0] response;
      bit answered;
      axi_lock();
      axi_transfer(1'b0, address, value, 4'h0, response, answered);
      axi_unlock();
      check(answered && response === OKAY, $sformatf("read of %h: response %b", address, response));
    endtask

    task read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
      logic [31:0] value;
      read_register(address, value);
      check((value & mask) === (expected & mask),
            $sformatf("read of %h gave %h, expected %h under mask %h", address, value, expected, mask));
    endtask

    task read_refused(logic [15:0] address);
      logic [31:0] value;
      logic [1:0] response;
      bit answered;
      axi_lock();
      axi_transfer(1'b0, address, value, 4'h0, response, answered);
      axi_unlock();
      check(answered && response === SLVERR, $sformatf("read of %h: response %b, expected SLVERR", address, response));
    endtask

    task wait_status(int bit_index, bit level, int limit = 20000);
      logic [31:0] value;
      int start;
      start = cycle;
      forever begin
        read_register(STATUS, value);
        if (value[bit_index] === level)
          return;
        if (cycle - start > limit) begin
          fail($sformatf("STATUS bit %0d stays at %b", bit_index, value[bit_index]));
          return;
        end
      end
    endtask

    task memory_access(int target, int row, int operation, logic [127:0] data, logic [1:0] expected,
                       output logic [127:0] contents);
      logic [31:0] value;
      if (operation == 2)
        for (int i = 0; i < 4; i++) begin
          write_register(STAGE0 + 16'(4 * i), data[32 * i +: 32]);
          stage_value[i] = data[32 * i +: 32];
        end
      mem_addr_value = 32'((target << 8) | row);
      write_register(MEM_ADDR, mem_addr_value);
      write_expect(MEM_OP, 32'(operation), expected);
      memory_accept_cycle = axi_accept_cycle;
      memory_answer_cycle = axi_answer_cycle;
      contents = 'x;
      if (operation != 2 && expected == OKAY)
        for (int i = 0; i < 4; i++) begin
          read_register(STAGE0 + 16'(4 * i), value);
          contents[32 * i +: 32] = value;
          stage_value[i] = value;
        end
    endtask

    task write_template(int row, logic [63:0] data);
      logic [127:0] ignored;
      memory_access(TARGET_TEMPLATE, row, 2, {64'h0, data}, OKAY, ignored);
      template_row[row] = data;
      template_written[row] = 1'b1;
    endtask

    task write_boundary(int channel, int row, logic [63:0] data);
      logic [127:0] ignored;
      memory_access(channel, row, 2, {64'h0, data}, OKAY, ignored);
      bank_row[channel][row] = data;
      bank_written[channel][row] = 1'b1;
    endtask

    task check_boundary(int channel, int row);
      logic [127:0] contents;
      memory_access(channel, row, 1, '0, OKAY, contents);
      check(contents === {64'h0, bank_row[channel][row]},
            $sformatf("boundary %0d row %0d read %h, expected %h", channel, row, contents, bank_row[channel][row]));
    endtask

    function void add_count(int channel, int row, int lane, int at, bit certain);
      count_event_t entry;
      entry.cycle = at;
      entry.lane = lane;
      entry.certain = certain;
      if (recording) begin
        count_record_t record;
        record.key = channel * 256 + row;
        record.entry = entry;
        recorded_counts.push_back(record);
      end
      else
        count_events[channel * 256 + row].push_back(entry);
    endfunction

    function int saturate_count(int value);
      return (value > 65535) ? 65535 : value;
    endfunction

    task histogram_read(int channel, int row, bit clear, output logic [127:0] contents, output int accept,
                        output int answer);
      memory_access(TARGET_HISTOGRAM + channel, row, clear ? 3 : 1, '0, OKAY, contents);
      accept = memory_accept_cycle;
      answer = memory_answer_cycle;
    endtask

    // a count read between acceptance and answer holds every result classified before acceptance and
    // may hold those classified before the answer
    function void count_range(int channel, int row, int accept, int answer, count_event_t events [$],
                              ref int low [8], ref int high [8]);
      for (int l = 0; l < 8; l++) begin
        low[l] = count_base[channel][row][l];
        high[l] = count_base[channel][row][l];
      end
      foreach (events[i]) begin
        if (events[i].cycle < accept && events[i].certain)
          low[events[i].lane]++;
        if (events[i].cycle <= answer + 3)
          high[events[i].lane]++;
      end
      for (int l = 0; l < 8; l++) begin
        low[l] = saturate_count(low[l]);
        high[l] = saturate_count(high[l]);
      end
    endfunction

    function bit counts_fit(int channel, int row, logic [127:0] contents, int accept, int answer,
                            count_event_t events [$]);
      int low [8];
      int high [8];
      count_range(channel, row, accept, answer, events, low, high);
      for (int l = 0; l < 8; l++) begin
        int value;
        value = int'(contents[16 * l +: 16]);
        if ($isunknown(contents[16 * l +: 16]) || value < low[l] || value > high[l])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    task histogram_account(int channel, int row, bit clear, logic [127:0] contents, int accept, int answer);
      int key;
      int low [8];
      int high [8];
      int taken [8];
      count_event_t kept [$];
      count_event_t events [$];
      key = channel * 256 + row;
      if (count_events.exists(key))
        events = count_events[key];

      // a row of unknown base is only cleared, and a result that may have come after the read stays uncertain
      if (!count_known[channel][row]) begin
        if (clear)
          count_known[channel][row] = 1'b1;
        for (int l = 0; l < 8; l++)
          count_base[channel][row][l] = 0;
        foreach (events[i]) begin
          count_event_t entry;
          entry = events[i];
          if (clear && entry.cycle >= accept && entry.cycle <= answer + 3)
            entry.certain = 1'b0;
          if (entry.cycle > answer + 3 || (clear && entry.cycle >= accept))
            kept.push_back(entry);
        end
        if (count_events.exists(key))
          count_events[key] = kept;
        return;
      end

      // every count within its range
      count_range(channel, row, accept, answer, events, low, high);
      for (int l = 0; l < 8; l++) begin
        int value;
        value = int'(contents[16 * l +: 16]);
        checks++;
        if ($isunknown(contents[16 * l +: 16]) || value < low[l] || value > high[l])
          fail($sformatf("histogram %0d row %0d lane %0d read %0d, expected %0d to %0d", channel, row, l, value,
                         low[l], high[l]));
        taken[l] = value - count_base[channel][row][l];
      end

      // the counts read take the earliest results, later ones stay pending
      foreach (events[i]) begin
        count_event_t entry;
        entry = events[i];
        if (taken[entry.lane] > 0 && entry.cycle <= answer + 3)
          taken[entry.lane]--;
        else if (entry.cycle < accept && !entry.certain)
          ;
        else
          kept.push_back(entry);
      end
      if (count_events.exists(key))
        count_events[key] = kept;
      for (int l = 0; l < 8; l++)
        count_base[channel][row][l] = clear ? 0 : int'(contents[16 * l +: 16]);
    endtask

    task histogram_access(int channel, int row, bit clear);
      logic [127:0] contents;
      int accept;
      int answer;
      histogram_read(channel, row, clear, contents, accept, answer);
      histogram_account(channel, row, clear, contents, accept, answer);
    endtask

    task check_histograms(bit clear);
      for (int channel = 0; channel < 4; channel++)
        for (int row = 0; row < 256; row++)
          if (count_known[channel][row])
            histogram_access(channel, row, clear);
    endtask

    // configurations
    function chan_config_t config_of_set(int set);
      chan_config_t cfg;
      for (int i = 0; i < 8; i++) begin
        cfg.taps[i] = 0;
        cfg.slope_weight[i] = 0;
        cfg.amplitude_weight[i] = 0;
      end
      for (int i = 0; i < TAPS; i++)
        cfg.taps[i] = 8;
      cfg.threshold = 300;
      cfg.shift_s = 2;
      cfg.shift_a = 2;
      cfg.lockout = 28;
      for (int j = 0; j < 8; j++) begin
        cfg.slope_weight[j] = 2 * j - 7;
        cfg.amplitude_weight[j] = (j >= 4) ? 4 : 0;
      end
      cfg.aoff = 0;
      cfg.ashift = 3;
      cfg.soff = 0;
      cfg.sshift = 4;
      case (set)
        SET_B: begin
          for (int i = 0; i < TAPS; i++)
            cfg.taps[i] = 12 - i;
          cfg.threshold = 420;
          cfg.shift_s = 3;
          cfg.shift_a = 1;
          cfg.lockout = 26;
          for (int j = 0; j < 8; j++) begin
            cfg.slope_weight[j] = (j < 4) ? -6 : 6;
            cfg.amplitude_weight[j] = j + 1;
          end
          cfg.aoff = -40;
          cfg.ashift = 4;
          cfg.soff = 12;
          cfg.sshift = 3;
        end
        SET_SATURATE: begin
          cfg.shift_s = 0;
          cfg.shift_a = 0;
          cfg.lockout = 63;
          for (int j = 0; j < 8; j++) begin
            cfg.slope_weight[j] = (j < 4) ? -128 : 127;
            cfg.amplitude_weight[j] = 127;
          end
          cfg.aoff = -2048;
          cfg.ashift = 0;
          cfg.soff = 2047;
          cfg.sshift = 0;
        end
        SET_NEGATIVE: begin
          for (int i = 0; i < TAPS; i++)
            cfg.taps[i] = -32;
          cfg.threshold = -9000;
          cfg.lockout = 10;
          for (int j = 0; j < 8; j++) begin
            cfg.slope_weight[j] = 127;
            cfg.amplitude_weight[j] = -128;
          end
          cfg.shift_s = 0;
          cfg.shift_a = 0;
          cfg.aoff = 2047;
          cfg.ashift = 15;
          cfg.soff = -2048;
          cfg.sshift = 15;
        end
        SET_SHORT: begin
          cfg.lockout = 0;
          cfg.threshold = 65535;
        end
        SET_WIDE: begin
          for (int i = 0; i < TAPS; i++)
            cfg.taps[i] = -32;
          cfg.threshold = 32768;
          cfg.lockout = 32;
          for (int j = 0; j < 8; j++) begin
            cfg.slope_weight[j] = 127;
            cfg.amplitude_weight[j] = -128;
          end
          cfg.shift_s = 0;
          cfg.shift_a = 0;
          cfg.aoff = -1;
          cfg.ashift = 15;
          // a slope of zero bins one above the negative full scale
          cfg.soff = -32;
          cfg.sshift = 5;
        end
        SET_FINE: begin
          cfg.shift_a = 0;
          cfg.lockout = 27;
          for (int j = 0; j < 8; j++)
            cfg.amplitude_weight[j] = (j >= 4) ? 1 : 0;
          cfg.aoff = 60;
          cfg.ashift = 0;
        end
        SET_PEAK: begin
          cfg.threshold = 2400;
          cfg.shift_a = 0;
          for (int j = 0; j < 8; j++)
            cfg.amplitude_weight[j] = (j == 2) ? 112 : 0;
          cfg.ashift = 8;
        end
        SET_EXACT: begin
          for (int i = 0; i < TAPS; i++)
            cfg.taps[i] = 1;
          cfg.threshold = 40;
          cfg.shift_a = 0;
          cfg.lockout = 24;
          for (int j = 0; j < 8; j++)
            cfg.amplitude_weight[j] = (j >= 4) ? 1 : -1;
          cfg.aoff = 0;
          cfg.ashift = 0;
        end
        SET_SIGNED: begin
          for (int i = 0; i < TAPS; i++)
            cfg.taps[i] = -8;
          cfg.threshold = 1000;
          cfg.shift_s = 0;
          cfg.shift_a = 0;
          for (int j = 0; j < 8; j++)
            cfg.amplitude_weight[j] = 1;
          cfg.aoff = -1024;
          cfg.ashift = 5;
          cfg.soff = -1024;
          cfg.sshift = 4;
        end
        default: ;
      endcase
      return cfg;
    endfunction

    function logic [63:0] boundary_of(int set, int row);
      int base [4];
      logic [63:0] value;
      base[0] = 12;
      base[1] = 40;
      base[2] = 65;
      base[3] = 90;
      if (set == SET_B)
        for (int i = 0; i < 4; i++)
          base[i] = 10 + 20 * i;
      if (set == SET_SATURATE) begin
        base[0] = -32768;
        base[1] = 0;
        base[2] = 32767;
        base[3] = 32767;
      end
      if (set == SET_SIGNED) begin
        base[0] = -900;
        base[1] = -800;
        base[2] = -700;
        base[3] = 0;
      end
      for (int i = 0; i < 4; i++)
        value[16 * i +: 16] = 16'(base[i] + ((row * 7 + i * 5) % 9) - 4);
      return value;
    endfunction

    // pulses
    function int pulse_value(real t, int photons);
      real amplitude;
      real value;
      amplitude = 25.0 * photons;
      if (t <= 0.0)
        value = 0.0;
      else if (t < 4.0)
        value = amplitude * t / 4.0;
      else if (t < 20.0)
        value = amplitude * (20.0 - t) / 16.0;
      else
        value = 0.0;
      return int'(value + 0.5);
    endfunction

    function void put_pulse(int k, real start, int photons, int full_scale = 0);
      int first;
      first = int'($floor(start));
      for (int n = first; n < first + 22; n++) begin
        int value;
        if (n < 0 || n >= STREAM_LENGTH)
          continue;
        value = full_scale ? ((n > first && n < first + 12) ? full_scale : 0) : pulse_value(real'(n) - start, photons);
        value += int'(streams[k].samples[n]);
        if (value > 127)
          value = 127;
        if (value < -128)
          value = -128;
        streams[k].samples[n] = byte'(value);
      end
    endfunction

    // samples given one by one, added from sample first on
    function void put_shape(lane_stream stream, int first, int shape [$]);
      foreach (shape[i])
        if (first + i >= 0 && first + i < stream.samples.size())
          stream.samples[first + i] = byte'(int'(stream.samples[first + i]) + shape[i]);
    endfunction

    function int latency_of(int herald_cycle, int k, int edge_sample);
      real pin_time;
      real herald_time;
      pin_time = beat_time(k, (edge_sample + 3) / 4);
      herald_time = origin + herald_cycle * period;
      return int'($ceil((herald_time - pin_time) / period - 0.001));
    endfunction

    function void herald_observed(int now, int index);
      if (index < 0 || index >= time_bins.size() || !measuring)
        return;
      if (measure_first_cycle < 0)
        measure_first_cycle = now;
      measure_last_cycle = now;
      for (int k = 0; k < 4; k++)
        if (time_bins[index].code[k] != 0) begin
          int latency;
          int phase;
          latency = latency_of(now, k, time_bins[index].edge_sample[k]);
          phase = time_bins[index].edge_sample[k] % 4;
          classified[k]++;
          if (latency > latency_worst)
            latency_worst = latency;
          if (latency > latency_by_phase[phase][k])
            latency_by_phase[phase][k] = latency;
        end
    endfunction

    function int window_first(int k, int marker);
      return marker + offset_value[k];
    endfunction

    function int window_last(int k, int marker);
      return marker + offset_value[k] + (offset_wide[k] ? 1 : 0);
    endfunction

    function int herald_cycle_of(int marker);
      int latest;
      latest = 0;
      for (int k = 0; k < 4; k++)
        if (offset_value[k] + (offset_wide[k] ? 2 : 1) > latest)
          latest = offset_value[k] + (offset_wide[k] ? 2 : 1);
      return marker + latest;
    endfunction

    // model results of one lane up to a sample, placed in bin b if b is not negative, and counted
    function void take_results(int k, lane_model model, int last_sample, int b, bit commit);
      result_t results [$];
      model.advance(last_sample, results);
      foreach (results[i]) begin
        result_t result;
        int at;
        result = results[i];
        if (!lanes_enabled[k])
          continue;
        at = result.edge_sample / 4 + class_lead[k];
        result.photons = photon_number(bank_row[k][{result.epoch, 6'(result.abin)}], result.slope);
        if (commit)
          add_count(k, histogram_row(result.abin, result.sbin), histogram_lane(result.sbin), at, 1'b1);
        if (b >= 0 && at >= window_first(k, time_bins[b].marker) && at <= window_last(k, time_bins[b].marker)) begin
          time_bins[b].code[k] = result.photons + 1;
          time_bins[b].edge_sample[k] = result.edge_sample;
        end
      end
    endfunction

    function void expect_bin(int b, int hypotheses, bit optional);
      herald_expect_t entry;
      entry.word = herald(time_bins[b].sequence_number, time_bins[b].code);
      entry.hypotheses = hypotheses;
      entry.optional = optional;
      entry.bin = b;
      herald_expect[time_bins[b].herald_cycle].push_back(entry);
    endfunction

    // the last sample whose result can reach the window of bin b
    function int last_sample_of_bin(int k, int b);
      return 4 * (window_last(k, time_bins[b].marker) - class_lead[k]) + 3;
    endfunction

    function void settle_with(lane_model lanes_in_use [4], int from, int upto, int hypotheses, bit commit,
                              bit expect_heralds);
      for (int b = from; b <= upto && b < time_bins.size(); b++) begin
        for (int k = 0; k < 4; k++) begin
          time_bins[b].code[k] = 0;
          time_bins[b].edge_sample[k] = -1;
        end
        for (int k = 0; k < 4; k++)
          take_results(k, lanes_in_use[k], last_sample_of_bin(k, b), b, commit);
        time_bins[b].herald_cycle = herald_cycle_of(time_bins[b].marker);
        if (heralds_on && expect_heralds)
          expect_bin(b, hypotheses, heralds_uncertain);
      end
    endfunction

    function void settle_bins(int upto);
      if (upto >= time_bins.size())
        upto = time_bins.size() - 1;
      settle_with(models, settled_bins, upto, -1, 1'b1, 1'b1);
      if (upto + 1 > settled_bins)
        settled_bins = upto + 1;
    endfunction

    function int photons_for(int k, int b);
      if (lane_quiet[k])
        return 0;
      case (photon_pattern)
        1: return (b % 2 == 0) ? 1 : 4;
        3: return (k == 1) ? 2 : 0;
        4: return 1;
        2: return random_range(0, 4);
        default: return random_range(1, 4);
      endcase
    endfunction

    function int pulse_start_of(int marker);
      return calibration_start + 4 * (marker - calibration_marker);
    endfunction

    task plan_traffic(int count, int spacing, real jitter, int lead = 40);
      int first_marker;
      first_marker = cycle + lead;
      if (next_marker > first_marker)
        first_marker = next_marker;
      for (int b = 0; b < count; b++) begin
        bin_t entry;
        entry.marker = first_marker + spacing * b;
        entry.sequence_number = add_marker(entry.marker);
        entry.settled = 1'b0;
        entry.expected = 1'b0;
        for (int k = 0; k < 4; k++) begin
          int photons;
          entry.code[k] = 0;
          entry.edge_sample[k] = -1;
          photons = photons_for(k, b);
          if (full_scale_lead != 0 && !lane_quiet[k])
            put_pulse(k, real'(pulse_start_of(entry.marker) + full_scale_lead), 0, -128);
          else if (photons > 0)
            put_pulse(k, real'(pulse_start_of(entry.marker)) + random_real(-jitter, jitter), photons);
        end
        time_bins.push_back(entry);
      end
      next_marker = first_marker + spacing * count;
    endtask

    task run_traffic(int count, int spacing = 8, real jitter = 0.5);
      int first;
      first = time_bins.size();
      plan_traffic(count, spacing, jitter);
      settle_bins(time_bins.size() - 1);
      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
    endtask

    // start-up
    task load_template(int channel, int set);
      load_sel_value = 32'((channel << 8) | set);
      write_register(LOAD_SEL, load_sel_value);
      write_register(COMMAND, 32'h2);
      wait_status(11, 1'b0);
      set_of_buffer[channel][~epoch] = set;
      models[channel].config_of_epoch[~epoch] = config_of_set(set);
    endtask

    task write_set(int set);
      template_t rows;
      rows = encode(config_of_set(set));
      for (int r = 0; r < 4; r++)
        write_template(4 * set + r, rows[r]);
    endtask

    task write_bank(int channel, int set, bit bank);
      bit histogram [256];
      bit boundary [64];
      rows_of(SET_A, histogram, boundary);
      rows_of(SET_B, histogram, boundary);
      boundary[20] = 1'b1;
      for (int abin = 0; abin < 64; abin++)
        if (boundary[abin])
          write_boundary(channel, {bank, 6'(abin)}, boundary_of(set, abin));
    endtask

    task switch_configuration();
      // the switch group follows the request, so the model takes its results up to this cycle with the old
      // configuration before it switches
      for (int k = 0; k < 4; k++)
        if (ctrl_value[k])
          take_results(k, models[k], 4 * cycle + 3, -1, 1'b1);

      write_register(COMMAND, 32'h1);
      wait_status(10, 1'b0);
      take_switch();
      read_expect(STATUS, {20'h0, 2'b00, epoch, 1'b0, cfg_valid, 4'h0}, 32'h0000_0EF0);
    endtask

    function void take_switch();
      epoch = ~epoch;
      cfg_valid = 4'hF;
      for (int k = 0; k < 4; k++) begin
        models[k].config_of_epoch[epoch] = config_of_set(set_of_buffer[k][epoch]);
        models[k].start_epoch = epoch;
        models[k].switch_group.delete();
      end
    endfunction

    task quiet_switch();
      bit heralds_were_on;
      heralds_were_on = heralds_on;
      if (heralds_were_on)
        herald_enable(1'b0);
      idle_markers = 1'b1;
      switch_configuration();
      idle_markers = 1'b0;
      wait_cycles(48);
      if (heralds_were_on)
        herald_enable(1'b1);
    endtask

    // heralds stop and start only between bins of the bench's own
    task herald_enable(bit enable);
      if (!enable)
        stop_traffic();
      ctrl_value = enable ? (ctrl_value | 32'h10) : (ctrl_value & ~32'h10);
      write_register(CTRL, ctrl_value);
      heralds_on = enable;
      wait_cycles(40);
    endtask

    // a new release phase can move the latency, so offsets are measured again
    task recalibrate();
      herald_enable(1'b0);
      write_register(COMMAND, 32'h4);
      wait_status(8, 1'b1);
      wait_status(3, 1'b1);
      calibrate();
      herald_enable(1'b1);
    endtask

    task reset_core_model();
      ctrl_value = '0;
      epoch = 1'b0;
      cfg_valid = '0;
      marker_count = 0;
      heralds_on = 1'b0;
      for (int k = 0; k < 4; k++) begin
        offset_value[k] = 0;
        offset_wide[k] = 1'b0;
      end
    endtask

    // the sample at which an n = 1 pulse starting at sample 0 crosses the threshold
    function int edge_offset(chan_config_t cfg);
      lane_stream scratch;
      lane_model probe;
      result_t results [$];
      scratch = new(256);
      probe = new(0, scratch);
      probe.config_of_epoch[0] = cfg;
      probe.config_of_epoch[1] = cfg;
      for (int n = 0; n < 22; n++)
        scratch.samples[64 + n] = byte'(pulse_value(real'(n), 1));
      probe.advance(200, results);
      if (results.size() == 0)
        return 0;
      return results[0].edge_sample - 64;
    endfunction

    task calibrate(int lead = 2);
      logic [31:0] value;
      result_t results [$];
      int edge_group;
      calibration_marker = cycle + 24;
      void'(add_marker(calibration_marker));
      edge_group = calibration_marker + lead;
      calibration_start = 4 * edge_group + 2 - edge_offset(models[0].config_of_epoch[epoch]);
      for (int k = 0; k < 4; k++) begin
        if (!lanes_enabled[k])
          continue;
        put_pulse(k, real'(calibration_start), 1);
        models[k].restart(calibration_start - 24);
        results.delete();
        models[k].advance(calibration_start + 40, results);
        if (results.size() != 1 || results[0].edge_sample != 4 * edge_group + 2) begin
          fail($sformatf("calibration pulse on lane %0d misplaced in the model", k));
          return;
        end
        add_count(k, histogram_row(results[0].abin, results[0].sbin), histogram_lane(results[0].sbin),
                  calibration_marker + 40, 1'b1);
      end
      wait_cycle(calibration_marker + 64);
      for (int k = 0; k < 4; k++) begin
        if (!lanes_enabled[k])
          value = 32'h100 | 32'(offset_value[0] + 1);
        else
          read_register(DELAY0 + 16'(4 * k), value);
        check(value[8] === 1'b1, $sformatf("DELAY%0d.SEEN clear after the calibration pulse", k));
        class_lead[k] = calibration_marker + int'(value[5:0]) - edge_group;
        offset_value[k] = int'(value[5:0]) - 1;
        offset_wide[k] = 1'b1;
        write_register(OFFSET0 + 16'(4 * k), 32'(offset_value[k]) | 32'h100);
        $display("lane %0d arrives %0.3f ns after the core edge: DELAY %0d, class cycle = beat + %0d", k,
                 lane_delay[k], value[5:0], class_lead[k]);
      end
      for (int k = 1; k < 4; k++)
        check(class_lead[k] == class_lead[0], $sformatf("lane %0d classifies a sample group %0d cycles after lane 0",
                                                        k, class_lead[k] - class_lead[0]));
    endtask

    task start_up(bit write_memories);
      logic [31:0] value;
      if (write_memories) begin
        write_set(SET_A);
        write_set(SET_B);
      end
      for (int k = 0; k < 4; k++)
        load_template(k, SET_A);
      for (int k = 0; k < 4; k++)
        write_bank(k, SET_A, ~epoch);
      quiet_switch();
      for (int k = 0; k < 4; k++)
        load_template(k, SET_A);
      for (int k = 0; k < 4; k++)
        if (write_memories || !bank_written[k][{~epoch, 6'd20}])
          write_bank(k, SET_A, ~epoch);
      quiet_switch();
      ctrl_value = 32'(lanes_enabled);
      write_register(CTRL, ctrl_value);
      wait_status(8, 1'b1);
      read_expect(STATUS, 32'h0000_0100 | 32'(lanes_enabled), 32'h0000_010F);
      calibrate();
      if (write_memories)
        clear_histograms();
      ctrl_value = 32'h10 | 32'(lanes_enabled);
      write_register(CTRL, ctrl_value);
      heralds_on = 1'b1;
    endtask

    // rows that isolated pulses of a set reach, over photon numbers and eighth-sample steps
    function void rows_of(int set, ref bit histogram [256], ref bit boundary [64]);
      lane_stream scratch;
      lane_model probe;
      result_t results [$];
      scratch = new(256);
      probe = new(0, scratch);
      probe.config_of_epoch[0] = config_of_set(set);
      probe.config_of_epoch[1] = config_of_set(set);
      for (int photons = 1; photons <= 4; photons++)
        for (int step = -4; step <= 4; step++) begin
          foreach (scratch.samples[n])
            scratch.samples[n] = 0;
          for (int n = 0; n < 22; n++)
            scratch.samples[64 + n] = byte'(pulse_value(real'(n) - step / 8.0, photons));
          probe.restart(0);
          results.delete();
          probe.advance(200, results);
          foreach (results[i]) begin
            histogram[histogram_row(results[i].abin, results[i].sbin)] = 1'b1;
            for (int d = -1; d <= 1; d++)
              if (results[i].abin + d >= 0 && results[i].abin + d < 64)
                boundary[results[i].abin + d] = 1'b1;
          end
        end
    endfunction

    task clear_rows_of(int set);
      bit histogram [256];
      bit boundary [64];
      rows_of(set, histogram, boundary);
      for (int k = 0; k < 4; k++)
        for (int row = 0; row < 256; row++)
          if (histogram[row] && !count_known[k][row])
            histogram_access(k, row, 1'b1);
    endtask

    task clear_histograms();
      clear_rows_of(SET_A);
      clear_rows_of(SET_B);
    endtask

    // random lane data and bus requests with both resets released, so the first reset starts from a random state
    task random_start(int cycles);
      for (int k = 0; k < 4; k++)
        for (int n = 0; n < 4 * cycles + 64; n++)
          streams[k].samples[n] = byte'(random_range(-128, 127));
      drive_core_rst_n = 1'b1;
      drive_ctl_rst_n = 1'b1;
      repeat (cycles / 2) begin
        ctl_drive_point();
        drive_s_axi_awaddr = 16'(4 * random_range(0, 22));
        drive_s_axi_araddr = 16'(4 * random_range(0, 22));
        drive_s_axi_wdata = random_word();
        drive_s_axi_wstrb = 4'hF;
        drive_s_axi_awvalid = random_range(0, 1);
        drive_s_axi_wvalid = drive_s_axi_awvalid;
        drive_s_axi_arvalid = random_range(0, 1);
        drive_s_axi_bready = random_range(0, 1);
        drive_s_axi_rready = random_range(0, 1);
      end
      axi_idle();
      for (int k = 0; k < 4; k++)
        for (int n = 0; n < 4 * cycles + 64; n++)
          streams[k].samples[n] = 0;
    endtask

    // both resets together at the minimum length of the core reset
    task apply_reset();
      axi_idle();
      drive_core_rst_n = 1'b0;
      drive_ctl_rst_n = 1'b0;
      core_accesses = 0;
      wait_cycles(39);

      // release just ahead of the 40th edge rather than on it, so the copy to the pins can never fall behind
      // the flops that sample the release at that edge
      wait_until(origin + (cycle + 1) * period - 0.1);
      drive_ctl_rst_n = 1'b1;
      drive_core_rst_n = 1'b1;
      @(posedge core_clk);
      reset_core_model();
      wait_cycles(24);
    endtask

    // the sustained window starts at the first herald, once every stage from the pins to the herald register has
    // carried a pulse, and holds whole bin periods up to the last fit window at the pins
    task sustained_window(int first_bin, int last_bin);
      int first_cycle;
      int last_arrival;
      int periods;
      first_cycle = time_bins[first_bin].herald_cycle;
      last_arrival = first_cycle;
      for (int k = 0; k < 4; k++) begin
        int arrival;
        arrival = int'($floor((beat_time(k, (time_bins[last_bin].edge_sample[k] + 3) / 4) - origin) / period));
        if (arrival > last_arrival)
          last_arrival = arrival;
      end
      periods = (last_arrival - first_cycle) / 8;
      sustained_first_cycle = first_cycle;
      sustained_last_cycle = first_cycle + 8 * periods;

      // one result a lane in every period, and no bus access inside
      for (int k = 0; k < 4; k++) begin
        int results;
        results = 0;
        for (int b = first_bin; b <= last_bin; b++) begin
          int at;
          at = time_bins[b].edge_sample[k] / 4 + class_lead[k];
          if (time_bins[b].code[k] != 0 && at >= sustained_first_cycle && at < sustained_last_cycle)
            results++;
        end
        check(results == periods, $sformatf("lane %0d gives %0d results in the %0d periods of the sustained window", k,
                                            results, periods));
      end
      $display("sustained window from cycle %0d to %0d, %0d results a lane", sustained_first_cycle,
               sustained_last_cycle, periods);
      $display("FIGURE sustained_from_ns %0.3f", origin + sustained_first_cycle * period);
      $display("FIGURE sustained_to_ns %0.3f", origin + sustained_last_cycle * period);
    endtask

    // tests
    task test_workload();
      int first_bin;
      start_up(1'b1);
      herald_zero_strict = 1'b1;
      photon_pattern = 0;
      measuring = 1'b1;
      first_bin = time_bins.size();
      plan_traffic(120, 8, 0.5);
      photon_pattern = 1;
      plan_traffic(120, 8, 0.5);
      settle_bins(time_bins.size() - 1);
      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
      measuring = 1'b0;
      check(axi_answer_cycle < time_bins[first_bin].herald_cycle, "a bus access ends inside the sustained traffic");
      sustained_window(first_bin, time_bins.size() - 1);
      check_histograms(1'b0);
      $display("FIGURE latency_cycles %0d", latency_worst);
      for (int k = 0; k < 4; k++)
        for (int phase = 0; phase < 4; phase++)
          $display("latency lane %0d edge phase %0d: %0d cycles", k, phase, latency_by_phase[phase][k]);
      begin
        int least;
        int span;
        span = measure_last_cycle - measure_first_cycle + 8;
        least = 1 << 30;
        for (int k = 0; k < 4; k++) begin
          int rate;
          rate = (1000 * classified[k]) / span;
          $display("lane %0d classified %0d results in %0d cycles", k, classified[k], span);
          if (rate < least)
            least = rate;
        end
        $display("FIGURE classified_per_kcycle %0d", least);
      end
    endtask

    // the group at which channel k switches when the switch takes the marker registered in cycle m
    function int switch_group_of(int k, int marker);
      return marker + ((offset_value[k] > 12) ? offset_value[k] : 12) - class_lead[k];
    endfunction

    function int lowest_choice(int choices);
      for (int c = 0; c < 32; c++)
        if (choices[c])
          return c;
      return 0;
    endfunction

    function void tally_counts(count_record_t records [$], ref int tally [int]);
      tally.delete();
      foreach (records[i])
        tally[8 * records[i].key + records[i].entry.lane]++;
    endfunction

    // configuration switch under load
    task switch_under_load(int phase);
      int target;
      int accept;
      int answer;
      int first_open;
      int candidates [$];
      int chosen;
      int herald_choices;
      int differing [int];
      int read_keys [$];
      logic [127:0] read_contents [$];
      int read_accepts [$];
      int read_answers [$];
      lane_model trial [4];
      lane_model trial_models [SWITCH_CANDIDATES][4];
      count_record_t trial_counts [SWITCH_CANDIDATES][$];
      logic [1:0] response;
      bit answered;

      // loads and boundary rows for the next epoch, written while the traffic runs
      traffic_on = 1'b1;
      for (int k = 0; k < 4; k++)
        load_template(k, (set_of_buffer[k][epoch] == SET_A) ? SET_B : SET_A);
      for (int k = 0; k < 4; k++) begin
        int row;
        logic [63:0] value;
        row = {~epoch, 6'(random_range(8, 40))};
        for (int i = 0; i < 4; i++)
          value[16 * i +: 16] = 16'(15 + 25 * i + random_range(-12, 12));
        write_boundary(k, row, value);
      end
      begin
        logic [127:0] ignored;
        memory_access(0, {epoch, 6'd20}, 2, {64'h0, 64'h1234}, SLVERR, ignored);
      end
      traffic_on = 1'b0;

      // the request lands a chosen number of cycles after a marker
      if (phase % 2 == 1)
        next_marker += 1;
      plan_traffic(16, 8, 0.5);
      target = time_bins[settled_bins].marker + phase;
      first_open = 0;
      foreach (time_bins[b])
        if (time_bins[b].marker < target)
          first_open = b + 1;
      settle_bins(first_open - 1);

      // heralds and counts of every marker the request can meet are modelled before it is sent
      foreach (time_bins[b])
        if (time_bins[b].marker >= target && candidates.size() < SWITCH_CANDIDATES)
          candidates.push_back(b);
      hypotheses_alive = (1 << candidates.size()) - 1;
      foreach (candidates[c]) begin
        for (int k = 0; k < 4; k++) begin
          trial[k] = models[k].copy();
          trial[k].switch_group.push_back(switch_group_of(k, time_bins[candidates[c]].marker));
        end
        recorded_counts.delete();
        recording = 1'b1;
        settle_with(trial, settled_bins, time_bins.size() - 1, 1 << c, 1'b1, 1'b1);
        recording = 1'b0;
        trial_models[c] = trial;
        trial_counts[c] = recorded_counts;
      end

      wait_cycle(target);
      axi_lock();
      axi_write_word(COMMAND, 32'h1, 4'hF, response, answered);
      accept = axi_accept_cycle;
      answer = axi_answer_cycle;
      if (phase % 4 == 0 && offset_value[0] > SWITCH_LEAD + 1) begin
        logic [1:0] again;
        axi_write_word(COMMAND, 32'h1, 4'hF, again, answered);
        check(answered && again === SLVERR, "a switch request while SWITCH_BUSY is set was not refused");
      end
      axi_unlock();
      check(answered && response === OKAY, $sformatf("SWITCH answered %b", response));
      $display("switch requested %0d cycles after marker %0d, answered after %0d", accept - (target - phase),
               target - phase, answer - accept);

      // the write is accepted at the edge after cycle accept, so the request arrives in cycle accept + 2 at the
      // earliest and by cycle answer, and the switch takes the first marker registered after its arrival
      begin
        int possible;
        bit later_seen;
        possible = 0;
        later_seen = 1'b0;
        foreach (candidates[c]) begin
          int marker;
          marker = time_bins[candidates[c]].marker;
          if (marker > accept + 2 && !later_seen)
            possible |= 1 << c;
          if (marker > answer)
            later_seen = 1'b1;
        end
        check(later_seen, "the modelled switch markers end before the request was answered");
        hypotheses_alive &= possible;
        check(hypotheses_alive != 0, "the heralds before the answer rule out every switch marker");
      end

      // the heralds rule out the markers whose class codes differ, and the histogram rows decide between the rest
      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
      herald_choices = hypotheses_alive;
      if (herald_choices == 0) begin
        fail("no switch marker explains the heralds");
        herald_choices = 1;
        hypotheses_alive = 1;
      end
      chosen = lowest_choice(herald_choices);

      // counts that differ between the open markers
      begin
        int reference [int];
        tally_counts(trial_counts[chosen], reference);
        foreach (candidates[c])
          if (c != chosen && herald_choices[c]) begin
            int tally [int];
            tally_counts(trial_counts[c], tally);
            foreach (tally[index])
              if (!reference.exists(index) || reference[index] != tally[index])
                differing[index / 8] = 1;
            foreach (reference[index])
              if (!tally.exists(index))
                differing[index / 8] = 1;
          end
      end

      // rows that tell the open markers apart
      foreach (differing[key])
        if (count_known[key / 256][key % 256]) begin
          logic [127:0] contents;
          int read_accept;
          int read_answer;
          histogram_read(key / 256, key % 256, 1'b0, contents, read_accept, read_answer);
          read_keys.push_back(key);
          read_contents.push_back(contents);
          read_accepts.push_back(read_accept);
          read_answers.push_back(read_answer);
          foreach (candidates[c])
            if (hypotheses_alive[c]) begin
              count_event_t events [$];
              count_record_t records [$];
              if (count_events.exists(key))
                events = count_events[key];
              records = trial_counts[c];
              foreach (records[i])
                if (records[i].key == key)
                  events.push_back(records[i].entry);
              if (!counts_fit(key / 256, key % 256, contents, read_accept, read_answer, events))
                hypotheses_alive[c] = 1'b0;
            end
        end
      if (hypotheses_alive == 0)
        fail("no switch marker explains both the heralds and the histogram");
      else
        chosen = lowest_choice(hypotheses_alive);
      $display("switch takes the marker of cycle %0d, heralds leave %0d markers open and %0d row reads leave %0d",
               time_bins[candidates[chosen]].marker, $countones(herald_choices), read_keys.size(),
               $countones(hypotheses_alive));

      // the chosen marker's models and counts go on
      models = trial_models[chosen];
      recorded_counts = trial_counts[chosen];
      foreach (recorded_counts[i])
        add_count(recorded_counts[i].key / 256, recorded_counts[i].key % 256, recorded_counts[i].entry.lane,
                  recorded_counts[i].entry.cycle, recorded_counts[i].entry.certain);
      foreach (read_keys[i])
        histogram_account(read_keys[i] / 256, read_keys[i] % 256, 1'b0, read_contents[i], read_accepts[i],
                          read_answers[i]);
      settled_bins = time_bins.size();
      hypotheses_alive = -1;
      wait_status(10, 1'b0);
      epoch = ~epoch;
      read_expect(STATUS, {22'h0, epoch, 9'h0F0}, 32'h0000_0EF0);
    endtask

    task test_switch();
      start_up(1'b1);
      herald_zero_strict = 1'b1;
      photon_pattern = 0;
      for (int phase = 0; phase < 32; phase++) begin
        // pulses ten cycles earlier against the markers bring every offset below the switch lead
        if (phase == 24) begin
          herald_enable(1'b0);
          calibrate(-8);
          herald_enable(1'b1);
        end
        switch_under_load(phase);
      end
      settle_bins(time_bins.size() - 1);
      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
      check_histograms(1'b0);
    endtask

    // each channel completes on its own handshake, since the slave may hold the read until the write has answered
    task same_cycle_access(logic [15:0] address, logic [31:0] value);
      bit write_answered;
      bit read_answered;
      logic [1:0] write_response;
      logic [1:0] read_response;
      logic [31:0] read_value;
      axi_lock();
      ctl_drive_point();
      drive_s_axi_awaddr = address;
      drive_s_axi_wdata = value;
      drive_s_axi_wstrb = 4'hF;
      drive_s_axi_awvalid = 1'b1;
      drive_s_axi_wvalid = 1'b1;
      drive_s_axi_araddr = address;
      drive_s_axi_arvalid = 1'b1;
      write_answered = 1'b0;
      read_answered = 1'b0;
      for (int waited = 0; waited < 800 && !(write_answered && read_answered); waited++) begin
        bit write_taken;
        bit read_taken;
        bit response_taken;
        bit data_taken;
        ctl_sample_point();
        write_taken = (drive_s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1);
        read_taken = (drive_s_axi_arvalid && s_axi_arready === 1'b1);
        response_taken = (drive_s_axi_bready && s_axi_bvalid === 1'b1);
        data_taken = (drive_s_axi_rready && s_axi_rvalid === 1'b1);
        if (response_taken) begin
          write_answered = 1'b1;
          write_response = s_axi_bresp;
        end
        if (data_taken) begin
          read_answered = 1'b1;
          read_response = s_axi_rresp;
          read_value = s_axi_rdata;
        end
        ctl_drive_point();
        if (write_taken) begin
          drive_s_axi_awvalid = 1'b0;
          drive_s_axi_wvalid = 1'b0;
          drive_s_axi_bready = 1'b1;
        end
        if (read_taken) begin
          drive_s_axi_arvalid = 1'b0;
          drive_s_axi_rready = 1'b1;
        end
        if (response_taken)
          drive_s_axi_bready = 1'b0;
        if (data_taken)
          drive_s_axi_rready = 1'b0;
      end
      axi_idle();
      axi_unlock();
      check(write_answered && read_answered, "write and read in one cycle not both answered");
      check(write_answered && write_response === OKAY,
            $sformatf("write in a shared cycle answered %b", write_response));
      check(read_answered && read_response === OKAY && read_value === value,
            $sformatf("read in the write's cycle gave %h %b", read_value, read_response));
    endtask

    // registers and memories
    task test_registers();
      logic [127:0] contents;
      logic [31:0] value;
      logic [1:0] response;
      bit answered;

      // reset values and access rules
      read_expect(ID, ID_VALUE);
      read_expect(CTRL, 32'h0);
      read_expect(STATUS, 32'h0, 32'h0000_0EF0);
      read_expect(STICKY, 32'h0000_1000, 32'h0000_1000);
      read_expect(COMMAND, 32'h0);
      read_expect(LOAD_SEL, 32'h0);
      read_expect(BIN_SEQ, 32'h0);
      for (int k = 0; k < 4; k++)
        read_expect(OFFSET0 + 16'(4 * k), 32'h0);
      read_expect(MEM_OP, 32'h0);
      read_refused(16'h0058);
      read_refused(16'h0100);
      read_refused(16'hFFFC);
      read_refused(16'h0006);
      write_expect(STAGE0, 32'hDEADBEEF, SLVERR, 4'b0111);
      read_expect(STAGE0, 32'h0);
      write_expect(16'h0041, 32'h1, SLVERR);
      write_expect(16'h0060, 32'h1, SLVERR);
      write_register(LOAD_SEL, 32'hFFFF_FFFF);
      read_expect(LOAD_SEL, 32'h0000_033F);
      write_register(MEM_ADDR, 32'hFFFF_FFFF);
      read_expect(MEM_ADDR, 32'h0000_0FFF);
      write_expect(MEM_ADDR, 32'h0000_0123, SLVERR, 4'b0011);
      read_expect(MEM_ADDR, 32'h0000_0FFF);
      write_expect(LOAD_SEL, 32'h0000_0102, SLVERR, 4'b1110);
      read_expect(LOAD_SEL, 32'h0000_033F);
      write_expect(CTRL, 32'h1, SLVERR);
      read_expect(CTRL, 32'h0);
      write_expect(CTRL, 32'h10, SLVERR);
      write_register(CTRL, 32'h0);
      write_register(OFFSET0 + 4, 32'hFFFF_FFFF);
      read_expect(OFFSET0 + 4, 32'h0000_011F);
      write_register(OFFSET0 + 4, 32'h0);

      // write and read offered in one cycle, the write goes first
      same_cycle_access(STAGE0 + 8, 32'hA5A5_0F0F);
      stage_value[2] = 32'hA5A5_0F0F;

      // memories replace on write
      write_template(4 * 40 + 1, 64'h0123_4567_89AB_CDEF);
      write_template(4 * 40 + 1, 64'hFEDC_BA98_7654_3210);
      memory_access(TARGET_TEMPLATE, 4 * 40 + 1, 1, '0, OKAY, contents);
      check(contents === {64'h0, 64'hFEDC_BA98_7654_3210}, $sformatf("template row read %h", contents));

      // a row write leaves every staging word as written
      memory_access(TARGET_TEMPLATE, 4 * 40 + 2, 2, {64'h5A5A_5A5A_C3C3_C3C3, 64'h0123_4567_89AB_CDEF}, OKAY, contents);
      template_row[4 * 40 + 2] = 64'h0123_4567_89AB_CDEF;
      read_expect(STAGE0, 32'h89AB_CDEF);
      read_expect(STAGE0 + 8, 32'hC3C3_C3C3);
      read_expect(STAGE0 + 12, 32'h5A5A_5A5A);

      write_boundary(2, 64 + 3, 64'h1111_2222_3333_4444);
      write_boundary(2, 64 + 3, 64'h0004_0003_0002_0001);
      check_boundary(2, 64 + 3);
      write_boundary(1, 64 + 5, 64'h7FFF_0000_8000_FFFF);
      check_boundary(1, 64 + 5);
      memory_access(TARGET_HISTOGRAM + 3, 17, 2, {8{16'h1357}}, OKAY, contents);
      memory_access(TARGET_HISTOGRAM + 3, 17, 2, {8{16'h2468}}, OKAY, contents);
      memory_access(TARGET_HISTOGRAM + 3, 17, 1, '0, OKAY, contents);
      check(contents === {8{16'h2468}}, $sformatf("histogram row read %h", contents));
      memory_access(TARGET_HISTOGRAM + 3, 17, 3, '0, OKAY, contents);
      check(contents === {8{16'h2468}}, $sformatf("read-and-clear gave %h", contents));
      memory_access(TARGET_HISTOGRAM + 3, 17, 1, '0, OKAY, contents);
      check(contents === '0, $sformatf("cleared row reads %h", contents));

      // refused memory operations
      memory_access(TARGET_TEMPLATE, 3, 3, '0, SLVERR, contents);
      memory_access(1, 64 + 5, 3, '0, SLVERR, contents);
      memory_access(9, 0, 1, '0, SLVERR, contents);
      memory_access(15, 0, 2, '0, SLVERR, contents);
      memory_access(TARGET_TEMPLATE, 4, 0, '0, SLVERR, contents);
      // the row was never written, so its start value is the reference for the refused write
      memory_access(1, 5, 1, '0, OKAY, contents);
      bank_row[1][5] = contents[63:0];
      memory_access(1, 5, 2, {64'h0, 64'h9999}, SLVERR, contents);
      check_boundary(1, 5);
      memory_access(TARGET_TEMPLATE, 4 * 40 + 1, 1, '0, OKAY, contents);
      check(contents[127:64] === 64'h0, "a template read leaves STAGE2 and STAGE3 set");
      memory_access(TARGET_HISTOGRAM, 3, 1, '0, OKAY, contents);
      memory_access(TARGET_TEMPLATE, 4 * 40 + 1, 1, '0, OKAY, contents);
      check(contents === {64'h0, 64'hFEDC_BA98_7654_3210}, "a template read does not clear STAGE2 and STAGE3");
      for (int i = 0; i < 4; i++)
        read_expect(STAGE0 + 16'(4 * i), contents[32 * i +: 32]);
      read_expect(COMMAND, 32'h0);

      // a template write racing a load is either refused or done
      write_set(SET_A);
      write_template(4 * 41, 64'h0000_1111_2222_3333);
      write_register(LOAD_SEL, 32'(SET_A));
      load_sel_value = 32'(SET_A);
      write_register(STAGE0, 32'h5555_AAAA);
      write_register(STAGE0 + 4, 32'h0F0F_F0F0);
      write_register(MEM_ADDR, 32'((TARGET_TEMPLATE << 8) | (4 * 41)));
      write_register(COMMAND, 32'h2);
      axi_lock();
      axi_write_word(MEM_OP, 32'h2, 4'hF, response, answered);
      axi_unlock();
      memory_access(TARGET_TEMPLATE, 4 * 41, 1, '0, OKAY, contents);
      if (response === OKAY)
        check(contents[63:0] === 64'h0F0F_F0F0_5555_AAAA, "template write accepted during a load did not land");
      else
        check(response === SLVERR && contents[63:0] === 64'h0000_1111_2222_3333,
              $sformatf("template write refused during a load changed the row, response %b", response));
      wait_status(11, 1'b0);

      // a command with LOAD and SWITCH loads and refuses the switch
      write_expect(COMMAND, 32'h3, SLVERR);
      wait_status(11, 1'b0);
      read_expect(STATUS, 32'h0, 32'h0000_0400);
    endtask

    // boundary rows that a set reaches and no earlier set has written
    task write_rows_of(int set);
      bit histogram [256];
      bit boundary [64];
      rows_of(set, histogram, boundary);
      for (int k = 0; k < 4; k++)
        for (int abin = 0; abin < 64; abin++)
          if (boundary[abin] && !bank_written[k][{~epoch, 6'(abin)}])
            write_boundary(k, {~epoch, 6'(abin)}, boundary_of(set, abin));
    endtask

    // bin rules at their limits
    task limit_traffic(int set, int gap, real jitter = 0.5);
      for (int k = 0; k < 4; k++)
        load_template(k, set);
      write_rows_of(set);
      quiet_switch();
      clear_rows_of(set);
      plan_traffic(24, 8, jitter);
      if (gap > 0)
        for (int b = time_bins.size() - 24; b < time_bins.size(); b++)
          for (int k = 0; k < 4; k++)
            put_pulse(k, real'(pulse_start_of(time_bins[b].marker) + gap), random_range(1, 4));
      settle_bins(time_bins.size() - 1);
      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
    endtask

    // a 17-bit threshold of 32768 that only eight samples of -128 reach, and fit sums past 16 bits
    task wide_threshold_traffic();
      for (int k = 0; k < 4; k++)
        load_template(k, SET_WIDE);
      for (int k = 0; k < 4; k++)
        for (int abin = 0; abin < 2; abin++)
          write_boundary(k, {~epoch, 6'(abin)}, boundary_of(SET_WIDE, abin));
      quiet_switch();
      for (int k = 0; k < 4; k++)
        for (int row = 0; row < 8; row++)
          if (!count_known[k][row])
            histogram_access(k, row, 1'b1);
      full_scale_lead = edge_offset(config_of_set(SET_A)) - 8;
      plan_traffic(16, 8, 0.0);
      full_scale_lead = 0;
      settle_bins(time_bins.size() - 1);
      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);

      // saturated amplitude and slope land in row 4, lane 0, and a wrapped fit would miss it
      for (int k = 0; k < 4; k++)
        histogram_access(k, 4, 1'b0);
      for (int k = 0; k < 4; k++)
        check(count_base[k][4][0] >= 16,
              $sformatf("histogram %0d row 4 lane 0 holds %0d full-scale results, expected 16", k, count_base[k][4][0]));
    endtask

    // filter outputs that meet the threshold exactly, at group positions 0 and 2, each window a step so that an
    // edge one sample late gives another amplitude bin, and early window samples whose partial sum is negative
    task exact_threshold_traffic();
      int shapes [2][$];
      int position [2];
      int calibrated_edge;
      int first_bin;
      bit histogram [256];
      bit boundary [64];

      // the step after four samples of 10 and a 5 is met at 40, with x[n - 4] = 10 under the fifth tap
      shapes[0] = '{10, 10, 10, 5, 5, 20, 20, 20, 20};
      position[0] = 4;

      // a -1 under the seventh tap, where a sample's bit 6 counts
      shapes[1] = '{-1, 0, 0, 10, 10, 10, 11, 15, 15, 15, 15};
      position[1] = 6;

      // rows that the two shapes reach
      begin
        lane_stream scratch;
        lane_model probe;
        result_t results [$];
        scratch = new(256);
        probe = new(0, scratch);
        probe.config_of_epoch[0] = config_of_set(SET_EXACT);
        probe.config_of_epoch[1] = config_of_set(SET_EXACT);
        for (int s = 0; s < 2; s++)
          put_shape(scratch, 64 * s + 64 - position[s], shapes[s]);
        probe.advance(250, results);
        check(results.size() == 2, $sformatf("set %0d gives %0d results for its two shapes in the model", SET_EXACT,
                                             results.size()));
        foreach (results[i]) begin
          check(results[i].edge_sample == 64 * i + 64,
                $sformatf("shape %0d crosses at sample %0d in the model", i, results[i].edge_sample - 64 * i));
          histogram[histogram_row(results[i].abin, results[i].sbin)] = 1'b1;
          boundary[results[i].abin] = 1'b1;
        end
      end

      for (int k = 0; k < 4; k++)
        load_template(k, SET_EXACT);
      for (int k = 0; k < 4; k++)
        for (int abin = 0; abin < 64; abin++)
          if (boundary[abin] && !bank_written[k][{~epoch, 6'(abin)}])
            write_boundary(k, {~epoch, 6'(abin)}, boundary_of(SET_EXACT, abin));
      quiet_switch();
      for (int k = 0; k < 4; k++)
        for (int row = 0; row < 256; row++)
          if (histogram[row] && !count_known[k][row])
            histogram_access(k, row, 1'b1);

      // each lane gets both shapes, with the crossing in the calibrated pulse's sample group
      calibrated_edge = edge_offset(config_of_set(SET_A));
      first_bin = time_bins.size();
      for (int k = 0; k < 4; k++)
        lane_quiet[k] = 1'b1;
      plan_traffic(8, 8, 0.0);
      for (int k = 0; k < 4; k++)
        lane_quiet[k] = 1'b0;
      for (int b = first_bin; b < time_bins.size(); b++)
        for (int k = 0; k < 4; k++) begin
          int s;
          int edge_sample;
          s = (b + k) % 2;
          edge_sample = 4 * ((pulse_start_of(time_bins[b].marker) + calibrated_edge) / 4) + 2 * s;
          put_shape(streams[k], edge_sample - position[s], shapes[s]);
        end
      settle_bins(time_bins.size() - 1);
      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
    endtask

    // a negative pulse whose window holds negative samples at positions 2 and 4, with a fit far from saturation,
    // so that the sign bits of the window register and of the fit's partial products count
    task negative_window_traffic();
      int shape [$];
      int calibrated_edge;
      int first_bin;
      bit histogram [256];
      bit boundary [64];

      // the filter crosses on the fourth sample, -80, with -40 two samples before it
      shape = '{-20, -40, -60, -80, -90, -70, -50, -30, -10};

      // rows that the shape reaches
      begin
        lane_stream scratch;
        lane_model probe;
        result_t results [$];
        scratch = new(256);
        probe = new(0, scratch);
        probe.config_of_epoch[0] = config_of_set(SET_SIGNED);
        probe.config_of_epoch[1] = config_of_set(SET_SIGNED);
        put_shape(scratch, 64 - 3, shape);
        probe.advance(200, results);
        check(results.size() == 1 && results[0].edge_sample == 64,
              $sformatf("set %0d gives %0d results for its shape in the model", SET_SIGNED, results.size()));
        foreach (results[i]) begin
          check(results[i].abin > 0 && results[i].abin < 63 && results[i].sbin > 0 && results[i].sbin < 31,
                $sformatf("set %0d bins its shape at the edge of the range, %0d and %0d", SET_SIGNED,
                          results[i].abin, results[i].sbin));
          histogram[histogram_row(results[i].abin, results[i].sbin)] = 1'b1;
          boundary[results[i].abin] = 1'b1;
        end
      end

      for (int k = 0; k < 4; k++)
        load_template(k, SET_SIGNED);
      for (int k = 0; k < 4; k++)
        for (int abin = 0; abin < 64; abin++)
          if (boundary[abin])
            write_boundary(k, {~epoch, 6'(abin)}, boundary_of(SET_SIGNED, abin));
      quiet_switch();
      for (int k = 0; k < 4; k++)
        for (int row = 0; row < 256; row++)
          if (histogram[row] && !count_known[k][row])
            histogram_access(k, row, 1'b1);

      // the crossing in the calibrated pulse's sample group, at each position in turn
      calibrated_edge = edge_offset(config_of_set(SET_A));
      first_bin = time_bins.size();
      for (int k = 0; k < 4; k++)
        lane_quiet[k] = 1'b1;
      plan_traffic(8, 8, 0.0);
      for (int k = 0; k < 4; k++)
        lane_quiet[k] = 1'b0;
      for (int b = first_bin; b < time_bins.size(); b++)
        for (int k = 0; k < 4; k++) begin
          int edge_sample;
          edge_sample = 4 * ((pulse_start_of(time_bins[b].marker) + calibrated_edge) / 4) + (b + k) % 4;
          put_shape(streams[k], edge_sample - 3, shape);
        end
      settle_bins(time_bins.size() - 1);
      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
    endtask

    // pulse pairs whose second crossing is on the last sample of set FINE's odd lockout or on the one after it.
    // The task loads no template and must follow the limit_traffic call that makes set FINE active.
    task odd_lockout_traffic();
      int lockout;
      int crossing;
      int first_bin;
      lockout = config_of_set(SET_FINE).lockout;
      crossing = edge_offset(config_of_set(SET_FINE));

      // the model drops the second crossing only while it is inside the lockout
      for (int length = lockout - 1; length <= lockout; length++)
        for (int gap = lockout - 1; gap <= lockout; gap++) begin
          lane_stream scratch;
          lane_model probe;
          chan_config_t cfg;
          result_t results [$];
          scratch = new(256);
          probe = new(0, scratch);
          cfg = config_of_set(SET_FINE);
          cfg.lockout = length;
          probe.config_of_epoch[0] = cfg;
          probe.config_of_epoch[1] = cfg;
          for (int n = 0; n < 22; n++) begin
            scratch.samples[64 + n] = byte'(pulse_value(real'(n), 1));
            scratch.samples[64 + gap + n] = byte'(pulse_value(real'(n), 1));
          end
          results.delete();
          probe.advance(200, results);
          check(results.size() == ((gap >= length) ? 2 : 1),
                $sformatf("a lockout of %0d gives %0d edges for crossings %0d samples apart in the model", length,
                          results.size(), gap));
        end

      // every channel gets both gaps with the second crossing at each group position
      first_bin = time_bins.size();
      for (int k = 0; k < 4; k++)
        lane_quiet[k] = 1'b1;
      plan_traffic(16, 8, 0.0);
      for (int k = 0; k < 4; k++)
        lane_quiet[k] = 1'b0;
      for (int pair = 0; pair < 8; pair++)
        for (int k = 0; k < 4; k++) begin
          int b;
          int edge_sample;
          int gap;
          b = first_bin + 2 * pair + 1;
          edge_sample = 4 * ((pulse_start_of(time_bins[b].marker) + crossing) / 4) + (pair + k) % 4;
          gap = lockout - 1 + (pair / 4 + k) % 2;
          put_pulse(k, real'(edge_sample - gap - crossing), 1);
          put_pulse(k, real'(edge_sample - crossing), 1);
        end
      settle_bins(time_bins.size() - 1);
      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
    endtask

    task test_bins();
      int row;
      int lane_of_count;
      logic [127:0] contents;
      result_t results [$];
      start_up(1'b1);
      herald_zero_strict = 1'b1;
      write_set(SET_SATURATE);
      write_set(SET_NEGATIVE);
      write_set(SET_SHORT);
      write_set(SET_WIDE);
      write_set(SET_FINE);
      write_set(SET_PEAK);
      write_set(SET_EXACT);
      write_set(SET_SIGNED);

      // a count saturates at 65535
      begin
        lane_stream scratch;
        lane_model probe;
        scratch = new(256);
        probe = new(0, scratch);
        probe.config_of_epoch[0] = models[0].config_of_epoch[epoch];
        probe.config_of_epoch[1] = models[0].config_of_epoch[epoch];
        for (int n = 0; n < 22; n++)
          scratch.samples[64 + n] = byte'(pulse_value(real'(n), 2));
        probe.advance(200, results);
        row = histogram_row(results[0].abin, results[0].sbin);
        lane_of_count = histogram_lane(results[0].sbin);
        contents = '0;
        contents[16 * lane_of_count +: 16] = 16'd65534;
        memory_access(TARGET_HISTOGRAM + 1, row, 2, contents, OKAY, contents);
        for (int l = 0; l < 8; l++)
          count_base[1][row][l] = (l == lane_of_count) ? 65534 : 0;
        count_known[1][row] = 1'b1;
        photon_pattern = 3;
        plan_traffic(3, 8, 0.0);
        settle_bins(time_bins.size() - 1);
        wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
        histogram_access(1, row, 1'b0);
        photon_pattern = 0;
      end

      // channel 0's window a bin later, so the codes of the others wait in open bins, and edges at every position
      herald_enable(1'b0);
      offset_value[0] += 8;
      write_register(OFFSET0, 32'(offset_value[0]) | 32'h100);
      herald_enable(1'b1);
      photon_pattern = 0;
      plan_traffic(24, 8, 2.0);
      settle_bins(time_bins.size() - 1);
      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
      herald_enable(1'b0);
      offset_value[0] -= 8;
      write_register(OFFSET0, 32'(offset_value[0]) | 32'h100);
      herald_enable(1'b1);

      // one set a case: full-scale fit, negative threshold, lockout taken as 24 and 32, an odd lockout with the
      // amplitude's low bits kept, and a fit term of a peak sample
      limit_traffic(SET_SATURATE, 31);
      limit_traffic(SET_NEGATIVE, 25);
      limit_traffic(SET_SHORT, 24);
      limit_traffic(SET_FINE, 26);
      odd_lockout_traffic();
      limit_traffic(SET_PEAK, 0);

      // single photons at every edge position, where the tapered filter crosses within a few counts of the threshold
      photon_pattern = 4;
      limit_traffic(SET_B, 0, 2.0);
      photon_pattern = 0;
      exact_threshold_traffic();
      negative_window_traffic();
      wide_threshold_traffic();
      check_histograms(1'b0);
    endtask

    task stop_traffic();
      traffic_on = 1'b0;
      if (time_bins.size() > 0)
        wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
    endtask

    // workload with software read-and-clear of the counted rows
    task test_workload_clear();
      int rows [$];
      start_up(1'b1);
      herald_zero_strict = 1'b1;
      photon_pattern = 0;
      traffic_on = 1'b1;
      for (int k = 0; k < 4; k++)
        for (int row = 0; row < 256; row++)
          if (count_known[k][row])
            rows.push_back(k * 256 + row);
      for (int pass = 0; pass < 2; pass++)
        foreach (rows[i])
          histogram_access(rows[i] / 256, rows[i] % 256, 1'b1);
      stop_traffic();
      check_histograms(1'b0);
    endtask

    // an access that meets a reset
    task access_across_reset(int kind, int offset, bit core, bit control);
      logic [31:0] value;
      logic [1:0] response;
      bit answered;
      int fall;
      int rise;
      int accept;
      logic [31:0] previous_ctrl;
      previous_ctrl = ctrl_value;
      fork
        begin
          axi_lock();
          case (kind)
            0: axi_transfer(1'b0, CTRL, value, 4'h0, response, answered);
            1: axi_write_word(STAGE0 + 4, 32'hC0DE_0000 | 32'(offset), 4'hF, response, answered);
            default: axi_transfer(1'b0, BIN_SEQ, value, 4'h0, response, answered);
          endcase
          accept = axi_accept_cycle;
          axi_unlock();
        end
        begin
          repeat (offset)
            @(posedge core_clk);
          #(0.2);
          fall = cycle;
          reset_fall_cycle = cycle;
          if (control)
            axi_abandon = 1'b1;
          if (core)
            drive_core_rst_n = 1'b0;
          if (control)
            drive_ctl_rst_n = 1'b0;
          core_accesses = 0;
          if (control && !core) begin
            repeat (8)
              @(posedge ctl_clk);
          end
          else
            wait_cycles(40);
          #(0.2);
          drive_ctl_rst_n = 1'b1;
          drive_core_rst_n = 1'b1;
          rise = cycle;
        end
      join
      axi_abandon = 1'b0;
      axi_idle();
      if (!control) begin
        check(answered, "an access accepted before the core reset was not answered");
        if (answered && accept > fall + 4 && accept <= rise)
          fail($sformatf("access accepted in cycle %0d while core reset is held from %0d to %0d", accept, fall, rise));
        if (kind == 0 && answered)
          check(response === OKAY && value === ((accept <= fall + 4) ? previous_ctrl : 32'h0),
                $sformatf("CTRL read across a core reset gave %h %b", value, response));
        if (kind == 1 && answered)
          check(response === OKAY, "STAGE1 write across a core reset refused");
        if (kind == 1)
          stage_value[1] = 32'hC0DE_0000 | 32'(offset);
      end
    endtask

    // after a core reset the core registers return to their reset values and the rest stays
    task check_after_core_reset();
      logic [127:0] contents;
      int row;

      // a memory read first, since it spends several cycles in the core domain, of a row the last check did not read
      row = 4 * SET_A + core_resets_checked % 4;
      core_resets_checked++;
      memory_access(TARGET_TEMPLATE, row, 1, '0, OKAY, contents);
      check(contents === {64'h0, template_row[row]},
            $sformatf("template row %0d read first after a core reset gave %h", row, contents));
      read_expect(STICKY, 32'h0000_1000, 32'h0000_1000);
      read_expect(CTRL, 32'h0);
      read_expect(STATUS, 32'h0, 32'h0000_0FF0);
      write_register(STICKY, 32'hFFFF_FFFF);
      read_expect(BIN_SEQ, 32'h0);
      for (int k = 0; k < 4; k++)
        read_expect(OFFSET0 + 16'(4 * k), 32'h0);
      read_expect(LOAD_SEL, load_sel_value);
      read_expect(MEM_ADDR, mem_addr_value);
      read_expect(STAGE0 + 4, stage_value[1]);
    endtask

    task forget_traffic();
      herald_expect.delete();
      time_bins.delete();
      settled_bins = 0;
      next_marker = 0;
      foreach (count_events[key]) begin
        count_event_t events [$];
        events = count_events[key];
        foreach (events[i])
          events[i].certain = 1'b0;
        count_events[key] = events;
      end
    endtask

    // heralds in flight may still come or be zero
    task soften_heralds();
      foreach (herald_expect[h]) begin
        herald_expect_t entries [$];
        entries = herald_expect[h];
        foreach (entries[i])
          entries[i].optional = 1'b1;
        herald_expect[h] = entries;
      end
      heralds_uncertain = 1'b1;
    endtask

    task drop_markers_after(int from);
      int keys [$];
      foreach (marker_at[m])
        if (m >= from)
          keys.push_back(m);
      foreach (keys[i])
        marker_at.delete(keys[i]);
    endtask

    task core_reset_in_traffic(int kind, int offset, bit control, int herald_offset = -1);
      int first_herald;
      traffic_on = 1'b1;
      wait_cycles(random_range(60, 120));
      first_herald = -1;
      foreach (herald_expect[h])
        if (first_herald < 0 && h >= cycle + 24)
          first_herald = h;
      soften_heralds();
      traffic_on = 1'b0;
      drop_markers_after(cycle + 2);
      foreach (count_events[key]) begin
        count_event_t events [$];
        events = count_events[key];
        foreach (events[i])
          if (events[i].cycle >= cycle - 4)
            events[i].certain = 1'b0;
        count_events[key] = events;
      end
      if (herald_offset >= 0 && first_herald >= 0)
        wait_cycle(first_herald - 12 + herald_offset - offset);
      access_across_reset(kind, offset, 1'b1, control);
      $display("core reset %0d cycles into an access, in cycle %0d%s", offset, reset_fall_cycle,
               control ? ", with the ctl reset" : "");
      if (herald_offset >= 0 && first_herald >= 0) begin
        int distance;
        distance = ((reset_fall_cycle - first_herald) % 8 + 8) % 8;
        herald_offsets_hit[distance] = 1'b1;
        $display("core reset falls in cycle %0d, %0d cycles from a herald in cycle %0d", reset_fall_cycle,
                 reset_fall_cycle - first_herald, first_herald);
      end
      herald_zero_strict = 1'b0;
      wait_cycles(40);
      forget_traffic();
      heralds_uncertain = 1'b0;
      herald_zero_strict = 1'b1;
      reset_core_model();
      if (control) begin
        load_sel_value = 0;
        mem_addr_value = 0;
        foreach (stage_value[i])
          stage_value[i] = 0;
      end
      check_after_core_reset();
      for (int k = 0; k < 4; k++)
        models[k].restart(4 * (cycle + 8));
      start_up(1'b0);
    endtask

    task ctl_reset_in_traffic(int kind, int offset);
      logic [31:0] value;
      traffic_on = 1'b1;
      wait_cycles(random_range(40, 80));
      access_across_reset(kind, offset, 1'b0, 1'b1);
      $display("ctl reset %0d cycles into an access, in cycle %0d", offset, reset_fall_cycle);
      load_sel_value = 0;
      mem_addr_value = 0;
      foreach (stage_value[i])
        stage_value[i] = 0;
      check_after_ctl_reset();
    endtask

    // the ctl registers return to zero and the core registers keep their values
    task check_after_ctl_reset();
      // the first access after the release is served
      read_expect(ID, ID_VALUE);
      read_expect(LOAD_SEL, 32'h0);
      read_expect(MEM_ADDR, 32'h0);
      read_expect(STAGE0 + 4, 32'h0);
      read_expect(CTRL, ctrl_value);
      read_expect(STATUS, {22'h0, epoch, 1'b1, cfg_valid, 4'hF}, 32'h0000_0FFF);
      for (int k = 0; k < 4; k++)
        read_expect(OFFSET0 + 16'(4 * k), 32'(offset_value[k]) | 32'h100);
    endtask

    // ctl reset alone at its minimum length, a number of ctl cycles after the last access was answered
    task ctl_reset_after(int offset);
      repeat (offset)
        @(posedge ctl_clk);
      #(0.2);
      reset_fall_cycle = cycle;
      drive_ctl_rst_n = 1'b0;
      core_accesses = 0;
      repeat (8)
        @(posedge ctl_clk);
      #(0.2);
      drive_ctl_rst_n = 1'b1;
      load_sel_value = 0;
      mem_addr_value = 0;
      foreach (stage_value[i])
        stage_value[i] = 0;
    endtask

    // one more core access when needed, so the next one makes the count odd or even
    task core_access_parity(bit odd);
      logic [31:0] value;
      if ((core_accesses + 1) % 2 != odd)
        read_register(BIN_SEQ, value);
    endtask

    // equal pulses on every lane, so that they count into one row and the first count can be placed
    // just after the answer of a read-and-clear, with none while the clear may take place
    task traffic_into_one_row(int k, output int row, output int first);
      count_event_t events [$];
      plan_traffic(12, 8, 0.0);
      settle_bins(time_bins.size() - 1);
      row = -1;
      first = -1;
      foreach (count_events[key])
        if (key / 256 == k) begin
          events = count_events[key];
          foreach (events[i])
            if (events[i].cycle > cycle) begin
              check(row < 0 || row == key % 256,
                    $sformatf("the pulses of channel %0d count into rows %0d and %0d", k, row, key % 256));
              row = key % 256;
              if (first < 0 || events[i].cycle < first)
                first = events[i].cycle;
            end
        end
      if (row < 0)
        fail($sformatf("the pulses of channel %0d count into no histogram row", k));
    endtask

    // a ctl reset after a read-and-clear of a row that counts every pulse of its channel, so that the clear
    // done again would lose the counts made since
    task ctl_reset_after_clear(int k, int offset, bit odd);
      int row;
      int first;
      int accept;
      int answer;
      int rise;
      int at_risk;
      int failures_before;
      count_event_t events [$];
      failures_before = failures;
      traffic_into_one_row(k, row, first);
      if (row < 0)
        return;

      core_access_parity(odd);
      mem_addr_value = 32'(((TARGET_HISTOGRAM + k) << 8) | row);
      write_register(MEM_ADDR, mem_addr_value);
      wait_cycle(first - clear_latency - 10);
      write_expect(MEM_OP, 32'h3, OKAY);
      accept = axi_accept_cycle;
      answer = axi_answer_cycle;
      clear_latency = answer - accept;
      check(core_accesses % 2 == odd, $sformatf("%0d core accesses before the ctl reset", core_accesses));
      ctl_reset_after(offset);
      rise = cycle;
      $display("ctl reset %0d ctl cycles after a read-and-clear of histogram %0d row %0d, %0s core accesses, cycle %0d",
               offset, k, row, odd ? "odd" : "even", reset_fall_cycle);

      // the row was cleared before the answer, and its contents went with the staging registers
      count_known[k][row] = 1'b0;
      histogram_account(k, row, 1'b1, 'x, accept, answer);
      events = count_events[k * 256 + row];
      at_risk = 0;
      foreach (events[i])
        if (events[i].certain && events[i].cycle > answer + 3 && events[i].cycle <= rise)
          at_risk++;
      check(at_risk > 0, $sformatf("no count of histogram %0d row %0d falls between the answer and the release", k,
                                   row));

      // the row read with no count in flight must hold every count since the answer
      check_after_ctl_reset();
      read_expect(STICKY, 32'h0);
      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
      histogram_access(k, row, 1'b1);
      if (failures > failures_before)
        fail($sformatf("core-domain state changed by a ctl reset %0d ctl cycles after a read-and-clear, %0s", offset,
                       odd ? "after odd core accesses" : "after even core accesses"));
    endtask

    // a ctl reset once a switch has ended, so that the switch done again would toggle EPOCH once more
    task ctl_reset_after_switch(int offset, bit odd);
      logic [31:0] value;
      int failures_before;
      failures_before = failures;
      herald_enable(1'b0);
      idle_markers = 1'b1;
      for (int k = 0; k < 4; k++)
        if (ctrl_value[k])
          take_results(k, models[k], 4 * cycle + 3, -1, 1'b1);
      core_access_parity(odd);
      write_register(COMMAND, 32'h1);
      check(core_accesses % 2 == odd, $sformatf("%0d core accesses before the ctl reset", core_accesses));
      repeat (SWITCH_SETTLE)
        @(posedge ctl_clk);
      ctl_reset_after(offset);
      take_switch();
      $display("ctl reset %0d ctl cycles after a switch, %0s core accesses, cycle %0d", SWITCH_SETTLE + offset,
               odd ? "odd" : "even", reset_fall_cycle);

      check_after_ctl_reset();
      read_expect(STICKY, 32'h0);
      wait_status(10, 1'b0);
      read_register(STATUS, value);
      check(value[9] === epoch, $sformatf("EPOCH %b after one switch and a ctl reset, expected %b", value[9], epoch));
      // the model follows the design, so one fault does not fail every later check
      if (value[9] !== epoch)
        take_switch();
      idle_markers = 1'b0;
      wait_cycles(48);
      herald_enable(1'b1);
      if (failures > failures_before)
        fail($sformatf("core-domain state changed by a ctl reset %0d ctl cycles after a switch, %0s",
                       SWITCH_SETTLE + offset, odd ? "after odd core accesses" : "after even core accesses"));
    endtask

    // a core reset after a read-and-clear of a row that went on counting, so that the clear done again after the
    // release would lose the counts that the SRAM keeps across the reset
    task core_reset_after_clear(int k, int offset, bit odd);
      int row;
      int first;
      int accept;
      int answer;
      int at_risk;
      int failures_before;
      count_event_t events [$];
      failures_before = failures;
      traffic_into_one_row(k, row, first);
      if (row < 0)
        return;

      core_access_parity(odd);
      mem_addr_value = 32'(((TARGET_HISTOGRAM + k) << 8) | row);
      write_register(MEM_ADDR, mem_addr_value);
      wait_cycle(first - clear_latency - 10);
      write_expect(MEM_OP, 32'h3, OKAY);
      accept = axi_accept_cycle;
      answer = axi_answer_cycle;
      check(core_accesses % 2 == odd, $sformatf("%0d core accesses before the core reset", core_accesses));
      count_known[k][row] = 1'b0;
      histogram_account(k, row, 1'b1, 'x, accept, answer);
      events = count_events[k * 256 + row];
      at_risk = 0;
      foreach (events[i])
        if (events[i].certain && events[i].cycle > answer + 3)
          at_risk++;
      check(at_risk > 0, $sformatf("no count of histogram %0d row %0d follows the answer", k, row));

      // core reset alone at its minimum length once the row has counted every pulse
      stop_traffic();
      repeat (offset)
        @(posedge core_clk);
      #(0.2);
      reset_fall_cycle = cycle;
      drive_core_rst_n = 1'b0;
      core_accesses = 0;
      wait_cycles(40);
      #(0.2);
      drive_core_rst_n = 1'b1;
      $display("core reset %0d cycles after a read-and-clear of histogram %0d row %0d, %0s core accesses, cycle %0d",
               reset_fall_cycle - answer, k, row, odd ? "odd" : "even", reset_fall_cycle);

      // the row is read and cleared first after the release, and must hold every count since the answer
      histogram_access(k, row, 1'b1);
      forget_traffic();
      reset_core_model();
      check_after_core_reset();
      for (int i = 0; i < 4; i++)
        models[i].restart(4 * (cycle + 8));
      start_up(1'b0);
      if (failures > failures_before)
        fail($sformatf("a core reset %0d cycles after traffic lost counts or an access, %0s", offset,
                       odd ? "after odd core accesses" : "after even core accesses"));
    endtask

    task test_resets();
      logic [31:0] value;
      start_up(1'b1);
      herald_zero_strict = 1'b1;
      photon_pattern = 2;
      // ctl reset at every core cycle of an access, after odd and even access counts
      for (int offset = 0; offset < 24; offset++) begin
        if (offset % 2 == 1)
          read_expect(ID, ID_VALUE);
        ctl_reset_in_traffic(offset % 3, offset);
      end

      // ctl reset after a read-and-clear or a switch, at each ctl cycle after the answer and after odd and even
      // core access counts
      stop_traffic();
      write_register(STICKY, 32'hFFFF_FFFF);
      histogram_access(0, 0, 1'b1);
      clear_latency = memory_answer_cycle - memory_accept_cycle;
      photon_pattern = 4;
      for (int offset = 0; offset < 8; offset++)
        for (int odd = 0; odd < 2; odd++)
          ctl_reset_after_clear((2 * offset + odd) % 4, offset, odd);
      for (int offset = 0; offset < 2; offset++)
        for (int odd = 0; odd < 2; odd++)
          ctl_reset_after_switch(offset, odd);

      // core reset alone after a read-and-clear, at both ctl phases and after odd and even core access counts
      for (int offset = 0; offset < 2; offset++)
        for (int odd = 0; odd < 2; odd++)
          core_reset_after_clear((2 * offset + odd + 1) % 4, offset, odd);

      // core reset alone and with the ctl reset at every core cycle of an access and every offset of a herald
      photon_pattern = 0;
      herald_offsets_hit = '0;
      for (int offset = 0; offset < 16; offset++) begin
        // every other reset follows one more core access
        if (offset % 2 == 1)
          read_register(BIN_SEQ, value);
        core_reset_in_traffic(offset % 3, offset, offset % 4 == 3, (offset + offset / 8) % 8);
      end
      check(herald_offsets_hit == 8'hFF, $sformatf("core reset reached herald offsets %b only", herald_offsets_hit));
      traffic_on = 1'b1;
      wait_cycles(200);
      stop_traffic();
      check_histograms(1'b0);
    endtask

    // stopped lane clock
    task test_fclk_stop();
      logic [31:0] value;
      start_up(1'b1);
      herald_zero_strict = 1'b1;
      photon_pattern = 0;
      for (int point = 0; point < 8; point++) begin
        traffic_on = 1'b1;
        wait_cycles(random_range(40, 60));
        stop_traffic();
        lane_quiet[2] = 1'b1;

        // stop on a chosen beat, so the write pointer rests at each value
        while (int'(($realtime - origin - lane_delay[2]) / period) % 16 != 2 * point)
          @(posedge core_clk);
        lane_stopped[2] = 1'b1;
        wait_cycles(20);
        case (point % 3)
          0: begin
            herald_zero_strict = 1'b0;
            access_across_reset(0, 1, 1'b1, 1'b0);
            wait_cycles(40);
            forget_traffic();
            herald_zero_strict = 1'b1;
            reset_core_model();
            check_after_core_reset();
            lanes_enabled = 4'b1011;
            start_up(1'b0);
          end
          1: begin
            access_across_reset(2, 1, 1'b0, 1'b1);
            load_sel_value = 0;
            mem_addr_value = 0;
            foreach (stage_value[i])
              stage_value[i] = 0;
          end
          default: begin
            herald_zero_strict = 1'b0;
            access_across_reset(0, 1, 1'b1, 1'b1);
            wait_cycles(40);
            forget_traffic();
            herald_zero_strict = 1'b1;
            reset_core_model();
            load_sel_value = 0;
            mem_addr_value = 0;
            foreach (stage_value[i])
              stage_value[i] = 0;
            check_after_core_reset();
            lanes_enabled = 4'b1011;
            start_up(1'b0);
          end
        endcase

        // lane 2 enabled with its clock stopped stays down and gives nothing
        ctrl_value = 32'h1F;
        write_register(CTRL, ctrl_value);
        traffic_on = 1'b1;
        wait_cycles(100);
        read_expect(STATUS, 32'h0, 32'h0000_0004);
        read_register(DELAY0 + 8, value);
        if (point % 3 != 1)
          check(value[8] === 1'b0, "DELAY2.SEEN set by a lane whose clock is stopped");
        stop_traffic();

        // the restarted clock brings the lane back at the same latency
        lane_stopped[2] = 1'b0;
        wait_status(2, 1'b1);
        wait_cycles(20);
        lane_quiet[2] = 1'b0;
        lanes_enabled = 4'hF;
        traffic_on = 1'b1;
        wait_cycles(80);
        stop_traffic();
      end
      check_histograms(1'b0);
    endtask

    // release phase from the reported arrivals, each within a spread of the lowest-numbered enabled lane
    task check_phase(int spread);
      logic [31:0] value;
      int reference;
      int latest;
      read_register(PHASE, value);
      check(value[3] === 1'b1 && value[23:20] === 4'(lanes_enabled),
            $sformatf("PHASE %h is not locked with every enabled lane seen", value));
      reference = -1;
      latest = 0;
      for (int k = 0; k < 4; k++)
        if (lanes_enabled[k]) begin
          int arrival;
          int difference;
          arrival = int'(value[4 * k + 4 +: 3]);
          if (reference < 0)
            reference = arrival;
          difference = ((arrival - reference) % 8 + 8) % 8;
          if (difference >= 4)
            difference -= 8;
          check(difference >= -spread && difference <= spread,
                $sformatf("PHASE %h: lane %0d arrives %0d counts from the first enabled lane", value, k, difference));
          if (difference > latest)
            latest = difference;
        end
      check(int'(value[2:0]) == (reference + latest + 2) % 8,
            $sformatf("PHASE %h: release phase is not the latest arrival plus two", value));
    endtask

    // pulses late in even frames and early in odd ones, so the first result after a restart of lane k shows
    // whether the first TAPS + 8 samples of the new stream were armed
    task restart_in_pulse_train(int k, int shift);
      int rise;
      int first_group;
      int first_bin;
      int target;
      int first_found;
      bit gap;
      int region [$];
      rise = edge_offset(models[k].config_of_epoch[epoch]);
      first_group = 16 * ((cycle + 48) / 16 + 1);
      first_bin = time_bins.size();
      for (int j = 0; j < 10; j++)
        for (int half = 0; half < 2; half++) begin
          bin_t entry;
          int edge_sample;
          edge_sample = 4 * (first_group + 16 * j) + (half ? 46 : 17);
          entry.marker = edge_sample / 4 + class_lead[0] - offset_value[0] - half;
          entry.sequence_number = add_marker(entry.marker);
          entry.settled = 1'b0;
          entry.expected = 1'b0;
          for (int lane_index = 0; lane_index < 4; lane_index++) begin
            entry.code[lane_index] = 0;
            entry.edge_sample[lane_index] = -1;
            put_pulse(lane_index, real'(edge_sample - rise), 1);
          end
          time_bins.push_back(entry);
        end
      next_marker = time_bins[time_bins.size() - 1].marker + 8;
      settle_bins(time_bins.size() - 1);

      // around the restart lane k may give its result or none
      target = first_group + 48 + shift;
      for (int b = first_bin; b < time_bins.size(); b++)
        if (time_bins[b].marker >= target - 32 && time_bins[b].marker <= target + 64) begin
          herald_expect_t alternative;
          int codes [4];
          codes = time_bins[b].code;
          codes[k] = 0;
          alternative.word = herald(time_bins[b].sequence_number, codes);
          alternative.hypotheses = -1;
          alternative.optional = 1'b0;
          alternative.bin = b;
          herald_expect[time_bins[b].herald_cycle].push_back(alternative);
          region.push_back(b);
        end
      foreach (count_events[key])
        if (key / 256 == k) begin
          count_event_t events [$];
          events = count_events[key];
          foreach (events[i])
            if (events[i].cycle >= target - 32 + offset_value[k] && events[i].cycle <= target + 66 + offset_value[k])
              events[i].certain = 1'b0;
          count_events[key] = events;
        end

      wait_cycle(target);
      write_register(COMMAND, 32'h10 << k);
      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);

      // the first result after the lane was down has an armed edge in some new stream, and every later pulse counts
      gap = 1'b0;
      first_found = -1;
      foreach (region[i]) begin
        bit present;
        present = herald_seen.exists(region[i]) && herald_seen[region[i]][3 + 3 * k +: 3] != 3'd0;
        if (!present && first_found < 0)
          gap = 1'b1;
        if (present && gap && first_found < 0)
          first_found = i;
        if (first_found >= 0)
          check(present, $sformatf("lane %0d lost the pulse of bin %0d after its first result since the restart", k,
                                   region[i]));
      end
      if (first_found > 0) begin
        int armed_from;
        int previous;
        int found;
        found = time_bins[region[first_found]].edge_sample[k];
        previous = time_bins[region[first_found - 1]].edge_sample[k];
        armed_from = 32 * ((found - TAPS - 8) / 32) + TAPS + 8;
        check(armed_from > previous, $sformatf("lane %0d gave the edge at sample %0d after losing the one at %0d",
                                               k, found, previous));
      end
      herald_seen.delete();
    endtask

    // the first rising edge of lane k's fclk after a moment, as the number of the beat that it captures
    function int rising_beat_after(int k, real moment);
      int beat;
      beat = int'($floor((moment - origin - lane_delay[k]) / period));
      if (beat < 2)
        beat = 2;
      beat -= beat % 2;
      while (beat_time(k, beat) <= moment)
        beat += 2;
      if (beat_time(k, beat) - moment < 0.002 || moment - beat_time(k, beat - 2) < 0.002)
        edges_meet = 1'b1;
      return beat;
    endfunction

    function int core_edge_after(real moment);
      int edge_number;
      edge_number = int'($floor((moment - origin) / period)) + 1;
      if (origin + edge_number * period - moment < 0.002 || moment - origin - (edge_number - 1) * period < 0.002)
        edges_meet = 1'b1;
      return edge_number;
    endfunction

    // the entry that finds eight entries unread, beat g entering the read register in cycle g + lead - 9
    function int overflow_entry(int k, int first, int lead);
      for (int j = first; j < first + 64; j++) begin
        int taken;
        int seen;
        taken = 2 * (j - BUFFER_DEPTH) + 1 + lead - 9;
        seen = rising_beat_after(k, origin + taken * period) + 4;
        if (2 * j + 2 < seen)
          return j;
      end
      return -1;
    endfunction

    // lane k runs fast into overflow on a chosen entry, counted from the first one after the last restart, and
    // comes back a frame early. An edge on the second sample of a group needs the next group for its window, so
    // the first pulse shows where the delivered stream ends. The others lie either side of the new stream's start.
    task overflow_trial(int k, int trial, int slot, bit past_end, int row, int lane_of_count, inout int first_entry);
      logic [31:0] value;
      logic [127:0] contents;
      int lead;
      int rise;
      int first;
      int entry;
      int restart;
      int last_group;
      int written_from;
      int first_frame;
      int groups [3];
      bit expected [3];
      int count;
      int counted;
      int accept;
      int answer;

      lead = class_lead[k] - FRAME_BEATS * trial;
      rise = edge_offset(models[k].config_of_epoch[epoch]);
      write_register(STICKY, 32'hFFFF_FFFF);

      // overflow, restart and the new stream by the rules of the interface, with the last trial's frame taken
      // into the lead at once
      first = int'(($realtime - origin - lane_delay[k]) / period) + FRAME_BEATS * trial + 40;
      first -= first % 2;
      squeeze_frames[k] = trial;
      edges_meet = 1'b0;
      for (int shift = 0; shift < 16; shift++) begin
        squeeze_first[k] = first + 2 * shift;
        entry = overflow_entry(k, squeeze_first[k] / 2, lead);
        if (entry >= 0 && (first_entry < 0 || (entry - first_entry) % BUFFER_DEPTH == slot))
          break;
      end
      check(entry >= 0 && (first_entry < 0 || (entry - first_entry) % BUFFER_DEPTH == slot),
            $sformatf("lane %0d: no start of the fast run brings overflow to entry %0d", k, slot));
      restart = core_edge_after(beat_time(k, 2 * entry + 2)) + 1;
      last_group = restart - lead + 9;
      written_from = rising_beat_after(k, origin + (restart + 17) * period) + 4;
      first_frame = (written_from - 2 + FRAME_BEATS - 1) / FRAME_BEATS;
      check(!edges_meet, $sformatf("lane %0d has an fclk edge on a core edge, where the buffer timing is open", k));
      $display("lane %0d fast from beat %0d: overflow at the entry of beat %0d, restart in cycle %0d after beat %0d",
               k, squeeze_first[k], 2 * entry, restart, last_group);
      $display("lane %0d writes again from beat %0d and restarts with beat %0d", k, written_from - 2,
               FRAME_BEATS * first_frame);
      first_entry = (written_from - 2) / 2;

      groups[0] = past_end ? last_group : last_group - 1;
      expected[0] = !past_end;
      groups[1] = FRAME_BEATS * (first_frame - 1) + 5;
      expected[1] = 1'b0;
      groups[2] = FRAME_BEATS * first_frame + 5;
      expected[2] = 1'b1;
      check(groups[1] >= groups[0] + 8, $sformatf("lane %0d: the restart leaves no room for a pulse", k));
      for (int i = 0; i < 3; i++)
        put_pulse(k, real'(4 * groups[i] + 1 - rise), 1);

      // the restarted lane runs without another event
      wait_until(beat_time(k, FRAME_BEATS * first_frame + 16));
      wait_cycles(16);
      read_register(STICKY, value);
      check((value & 32'h0000_0FFF) === (32'h1 << k),
            $sformatf("STICKY %h: lane %0d overflow not reported alone", value, k));

      // exactly the expected pulses counted
      count = 0;
      for (int i = 0; i < 3; i++)
        count += expected[i];
      histogram_read(k, row, 1'b0, contents, accept, answer);
      counted = int'(contents[16 * lane_of_count +: 16]) - count_base[k][row][lane_of_count];
      check(counted == count, $sformatf("lane %0d counts %0d of its pulses at groups %0d, %0d and %0d, expected %0d",
                                        k, counted, groups[0], groups[1], groups[2], count));
      for (int i = 0; i < counted; i++)
        add_count(k, row, lane_of_count, accept - 1, 1'b1);
      histogram_account(k, row, 1'b0, contents, accept, answer);
    endtask

    // overflow on each entry of the buffer in turn, the trials alternately ending before and at a pulse
    task overflow_sweep(int k);
      chan_config_t cfg;
      lane_stream scratch;
      lane_model probe;
      result_t results [$];
      logic [31:0] value;
      int row;
      int lane_of_count;
      int first_entry;

      // row of an isolated pulse
      cfg = models[k].config_of_epoch[epoch];
      scratch = new(256);
      probe = new(k, scratch);
      probe.config_of_epoch[0] = cfg;
      probe.config_of_epoch[1] = cfg;
      for (int n = 0; n < 22; n++)
        scratch.samples[64 + n] = byte'(pulse_value(real'(n), 1));
      probe.advance(200, results);
      row = histogram_row(results[0].abin, results[0].sbin);
      lane_of_count = histogram_lane(results[0].sbin);
      histogram_access(k, row, !count_known[k][row]);

      // the first trial gives the entry count its origin
      first_entry = -1;
      for (int trial = 0; trial <= BUFFER_DEPTH; trial++)
        overflow_trial(k, trial, trial - 1, trial % 2 == 0, row, lane_of_count, first_entry);

      // the lane pauses to give its frames back, underflows and comes up at its old latency
      squeeze_last[k] = int'(($realtime - origin - lane_delay[k]) / period) + FRAME_BEATS * BUFFER_DEPTH + 56;
      wait_until(beat_time(k, squeeze_last[k] + 8));
      wait_status(k, 1'b1);
      read_register(STICKY, value);
      check((value & 32'h0000_0FFF & ~(32'h111 << k)) === 32'h0,
            $sformatf("STICKY %h: events reported for lanes other than %0d", value, k));
      squeeze_frames[k] = 0;
      squeeze_first[k] = STREAM_LENGTH;
      squeeze_last[k] = STREAM_LENGTH;
      models[k].restart(4 * (int'(($realtime - origin - lane_delay[k]) / period) + 8));
    endtask

    // lane phases near a core edge, restarts, overflow and disabled channels
    task test_lanes();
      logic [31:0] value;
      logic [31:0] locked_phase;
      start_up(1'b1);
      herald_zero_strict = 1'b1;
      photon_pattern = 0;
      check_phase(2);
      traffic_on = 1'b1;
      wait_cycles(100);
      stop_traffic();
      read_register(PHASE, locked_phase);
      for (int point = -5; point <= 5; point++) begin
        for (int k = 0; k < 4; k++)
          lane_delay[k] = period + 0.01 * point + 0.001 * k;
        recalibrate();
        check_phase(1);
        read_register(PHASE, locked_phase);
        $display("lanes at %0.3f ns: PHASE %h", lane_delay[0], locked_phase);

        // one lane or all restarted, the others stay up
        for (int restart = 0; restart < 20; restart++) begin
          int restarted;
          restarted = restart % 5;
          if (restarted == 4) begin
            write_register(COMMAND, 32'hF0);
            read_expect(STATUS, 32'h0, 32'h0000_000F);
            for (int k = 0; k < 4; k++)
              wait_status(k, 1'b1);
          end
          else begin
            write_register(COMMAND, 32'h10 << restarted);
            read_expect(STATUS, 32'hF & ~(32'h1 << restarted), 32'h0000_000F);
            wait_status(restarted, 1'b1);
          end
          read_register(PHASE, value);
          check(value[3:0] === locked_phase[3:0], $sformatf("release phase %0d after restart %0d, was %0d",
                                                            value[2:0], restart, locked_phase[2:0]));
          if (restart % 10 == 9) begin
            traffic_on = 1'b1;
            wait_cycles(40);
            stop_traffic();
          end
        end
      end

      // each lane in turn a cycle later than the others, the delays only growing
      for (int late = 0; late < 4; late++) begin
        for (int k = 0; k < 4; k++)
          lane_delay[k] = 1.0 + (late + 1) * period + ((k == late) ? 0.9 * period : 0.0);
        recalibrate();
        check_phase(2);
        read_register(PHASE, value);
        $display("lane %0d late: PHASE %h", late, value);
        traffic_on = 1'b1;
        wait_cycles(40);
        stop_traffic();
      end

      // each lane runs fast and then slow, so it overflows, underflows and recovers
      for (int k = 0; k < 4; k++) begin
        write_register(STICKY, 32'hFFFF_FFFF);
        lane_quiet[k] = 1'b1;
        traffic_on = 1'b1;
        for (int beat = 0; beat < 48; beat++) begin
          lane_delay[k] -= 0.25 * period;
          @(posedge core_clk);
        end
        for (int beat = 0; beat < 48; beat++) begin
          lane_delay[k] += 0.25 * period;
          @(posedge core_clk);
        end
        stop_traffic();
        read_register(STICKY, value);
        check(value[k] === 1'b1, $sformatf("STICKY %h: lane %0d overflow not reported", value, k));
        check((value & 32'h0000_0FFF & ~(32'h111 << k)) === 32'h0,
              $sformatf("STICKY %h: events reported for lanes other than %0d", value, k));
        wait_status(k, 1'b1);
        lane_quiet[k] = 1'b0;
        traffic_on = 1'b1;
        wait_cycles(60);
        stop_traffic();
      end

      // overflow at its stated entry and the restarted stream at its stated frame
      for (int k = 0; k < 4; k++)
        overflow_sweep(k);

      // a disabled channel stays down and classifies none of its lane's pulses while the others run
      for (int k = 0; k < 4; k++) begin
        lanes_enabled = 4'hF & ~(4'h1 << k);
        ctrl_value = 32'h10 | 32'(lanes_enabled);
        write_register(CTRL, ctrl_value);
        read_expect(STATUS, 32'(lanes_enabled), 32'h0000_000F);
        traffic_on = 1'b1;
        wait_cycles(60);
        stop_traffic();
        read_expect(STATUS, 32'(lanes_enabled), 32'h0000_000F);
        lane_quiet[k] = 1'b1;
        lanes_enabled = 4'hF;
        ctrl_value = 32'h1F;
        write_register(CTRL, ctrl_value);
        wait_status(k, 1'b1);
        wait_cycles(20);
        lane_quiet[k] = 1'b0;
      end

      // a frame bit off the release phase restarts its own lane alone
      for (int k = 0; k < 4; k++) begin
        write_register(STICKY, 32'hFFFF_FFFF);
        lane_quiet[k] = 1'b1;
        frame_extra_beat[k] = int'(($realtime - origin - lane_delay[k]) / period) + 24;
        frame_extra_beat[k] += 3 - frame_extra_beat[k] % FRAME_BEATS;
        wait_cycles(60);
        read_register(STICKY, value);
        check(value[8 + k] === 1'b1, $sformatf("STICKY %h: lane %0d frame error not reported", value, k));
        check((value & 32'h0000_0FFF & ~(32'h111 << k)) === 32'h0,
              $sformatf("STICKY %h: events reported for lanes other than %0d", value, k));
        frame_extra_beat[k] = -1;
        wait_status(k, 1'b1);
        lane_quiet[k] = 1'b0;
      end

      // a lane restart in a pulse train, the new stream starting in either kind of frame
      for (int k = 0; k < 4; k++)
        for (int shift = 0; shift < 16; shift += 8)
          restart_in_pulse_train(k, shift);
      traffic_on = 1'b1;
      wait_cycles(200);
      stop_traffic();
      check_histograms(1'b0);
    endtask

  endclass

  bench testbench = new;

  // the class sets the drive_ values and this process copies them to the ports in the same time step.
  // under Verilator, a port written from a class task after a delay taken there does not wake the
  // combinational logic of a netlist behind it
  initial begin : port_driver
    forever begin
      core_rst_n = drive_core_rst_n;
      ctl_rst_n = drive_ctl_rst_n;
      s_axi_awaddr = drive_s_axi_awaddr;
      s_axi_awprot = drive_s_axi_awprot;
      s_axi_awvalid = drive_s_axi_awvalid;
      s_axi_wdata = drive_s_axi_wdata;
      s_axi_wstrb = drive_s_axi_wstrb;
      s_axi_wvalid = drive_s_axi_wvalid;
      s_axi_bready = drive_s_axi_bready;
      s_axi_araddr = drive_s_axi_araddr;
      s_axi_arprot = drive_s_axi_arprot;
      s_axi_arvalid = drive_s_axi_arvalid;
      s_axi_rready = drive_s_axi_rready;
      @(drive_core_rst_n or drive_ctl_rst_n or drive_s_axi_awaddr or drive_s_axi_awprot or drive_s_axi_awvalid or
        drive_s_axi_wdata or drive_s_axi_wstrb or drive_s_axi_wvalid or drive_s_axi_bready or drive_s_axi_araddr or
        drive_s_axi_arprot or drive_s_axi_arvalid or drive_s_axi_rready);
    end
  end

  initial begin : clocks
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    cycle = -1;
    wait (settings_ready);
    for (int k = 0; ; k++) begin
      // the delays stay in this process: under Verilator, clock edges made after a delay taken in a
      // class task do not wake the clock-gate latches
      if (origin + k * period > $realtime)
        #(origin + k * period - $realtime);
      cycle = k;
      core_clk = 1'b1;
      ctl_clk = (k % 2 == 0);
      #(origin + k * period + period / 2 - $realtime);
      core_clk = 1'b0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : lane
    logic clock;
    logic [31:0] data;
    logic frame;

    // data changes half-way between fclk edges and the frame bit rides on beats 0, 8, 16 and so on
    initial begin
      clock = 1'b0;
      data = 32'h80808080;
      frame = 1'b0;
      wait (settings_ready);
      for (int beat = 0; ; beat++) begin
        real moment;

        // the delays stay in this process, because lane inputs changed after a delay taken in a class task
        // do not wake a netlist's combinational logic under Verilator
        moment = testbench.beat_time(k, beat) - period / 2;
        if (moment > $realtime)
          #(moment - $realtime);
        if (!lane_stopped[k]) begin
          for (int i = 0; i < 4; i++)
            data[8 * i +: 8] = 8'(testbench.stream_sample(k, 4 * beat + i) + 128);
          frame = (beat % FRAME_BEATS == 0) || (beat == frame_extra_beat[k]);
        end
        moment = testbench.beat_time(k, beat);
        if (moment > $realtime)
          #(moment - $realtime);
        if (!lane_stopped[k])
          clock = (beat % 2 == 0);
      end
    end
  end

  initial begin : marker_driver
    pump_marker = 1'b0;
    wait (settings_ready);
    forever begin
      @(posedge core_clk);
      #(0.1);
      pump_marker = marker_at.exists(cycle + 1);
    end
  end

  initial begin : herald_checker
    wait (settings_ready);
    forever begin
      @(negedge core_clk);
      testbench.observe_herald(cycle, herald_word);
    end
  end

  initial begin : axi_engine
    forever begin
      wait (engine_start);
      engine_start = 1'b0;
      if (engine_write)
        testbench.axi_write_raw(engine_address, engine_data, engine_strobe, engine_response, engine_answered);
      else
        testbench.axi_read_raw(engine_address, engine_data, engine_response, engine_answered);
      engine_done = 1'b1;
    end
  end

  initial begin : idle_marker_source
    wait (settings_ready);
    forever begin
      @(posedge core_clk);
      if (idle_markers && cycle % 8 == 0)
        void'(testbench.add_marker(cycle + 4));
    end
  end

  initial begin : traffic_source
    wait (settings_ready);
    forever begin
      @(posedge core_clk);
      if (traffic_on && (time_bins.size() == 0 || time_bins[time_bins.size() - 1].marker < cycle + 64 ||
                         next_marker < cycle + 40)) begin
        testbench.plan_traffic(4, 8, 0.5);
        testbench.settle_bins(time_bins.size() - 1);
      end
    end
  end

  // run
  initial begin : main
    int watchdog;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.8889;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    origin = 10.0;
    for (int k = 0; k < 4; k++) begin
      lane_delay[k] = testbench.random_real(0.0, 1.3);
      lane_stopped[k] = 1'b0;
      squeeze_frames[k] = 0;
      squeeze_first[k] = STREAM_LENGTH;
      squeeze_last[k] = STREAM_LENGTH;
      streams[k] = new(STREAM_LENGTH);
      models[k] = new(k, streams[k]);
      lane_quiet[k] = 1'b0;
    end
    lanes_enabled = 4'hF;
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, period);
    drive_core_rst_n = 1'b0;
    drive_ctl_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    testbench.axi_idle();
    latency_worst = 0;
    measure_first_cycle = -1;
    hypotheses_alive = -1;
    settings_ready = 1'b1;
    if (test_name == "resets")
      testbench.random_start(400);
    testbench.apply_reset();
    case (test_name)
      "workload": testbench.test_workload();
      "switch": testbench.test_switch();
      "registers": testbench.test_registers();
      "bins": testbench.test_bins();
      "workload_clear": testbench.test_workload_clear();
      "resets": testbench.test_resets();
      "fclk_stop": testbench.test_fclk_stop();
      "lanes": testbench.test_lanes();
      default: testbench.fail($sformatf("no test named %s", test_name));
    endcase
    testbench.finish_run();
  end

  initial begin : watchdog
    int limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = 1500000;
    wait (settings_ready);
    testbench.wait_cycle(limit);
    testbench.fail("watchdog: the run did not end");
    testbench.finish_run();
  end

endmodule
