--- a/tb/pnrc_tb.sv
+++ b/tb/pnrc_tb.sv
@@ -50,6 +50,17 @@
   // boundary rows only, which class the pulses of set A by their photon number
   localparam int SET_SINGLE = 21;
 
+  // head of the buffer to class register
+  localparam int HEAD_TO_CLASS = RESULT_DEPTH + 3;
+
+  // the simulator keeps edges this far apart in their order, at a time step of 1 ps
+  localparam real EDGES_APART = 0.0015;
+
+  // lane faults, in STICKY's order
+  localparam int OVERFLOW = 0;
+  localparam int UNDERFLOW = 1;
+  localparam int FRAME_ERROR = 2;
+
   // run settings
   string test_name;
   int unsigned seed;
@@ -159,6 +170,15 @@
   real lane_delay [4];
   bit lane_stopped [4];
   int frame_extra_beat [4] = '{default: -1};
+
+  // a lost or gained beat
+  int slip_first [4];
+  int slip_last [4];
+  bit slip_gained [4];
+
+  // a lane run slow, then caught up
+  int stretch_first [4];
+  int stretch_back [4];
   lane_stream streams [4];
   lane_model models [4];
 
@@ -196,6 +216,19 @@
   int ctrl_handshake;
   bit ctrl_accepts;
 
+  // lane faults as the design holds them
+  logic [12:0] sticky_sets [int];
+  logic [12:0] sticky_clears [int];
+  logic [12:0] sticky_state;
+  int sticky_cycle;
+  int sticky_origin;
+  bit faults_deciding [int];
+  int write_handshake;
+  bit [7:0] slips_at_risk [2];
+
+  // class codes read from boundary rows that were never loaded
+  int codes_unloaded;
+
   // AXI4-Lite master
   bit axi_busy;
   int axi_accept_cycle;
@@ -286,6 +319,7 @@
   // traffic
   bit lane_quiet [4];
   int photon_pattern;
+  int channel_photons [4];
 
   int next_marker;
 
@@ -374,7 +408,28 @@
     endfunction
 
     function real beat_time(int k, int beat);
-      return origin + beat * period + lane_delay[k] - squeeze_of(k, beat);
+      return origin + beat * period + lane_delay[k] - squeeze_of(k, beat) + stretch_of(k, beat);
+    endfunction
+
+    function real stretch_of(int k, int beat);
+      int quarters;
+      quarters = beat - stretch_first[k];
+      if (beat > stretch_back[k])
+        quarters = stretch_back[k] - stretch_first[k] - 2 * (beat - stretch_back[k]);
+      if (quarters < 0)
+        return 0.0;
+      return 0.25 * period * quarters;
+    endfunction
+
+    // frame bit after a slip
+    function bit frame_of(int k, int beat);
+      if (beat == frame_extra_beat[k])
+        return 1'b1;
+      if (beat < slip_first[k] || beat >= slip_last[k])
+        return beat % FRAME_BEATS == 0;
+      if (slip_gained[k])
+        return beat != slip_first[k] && (beat - 1) % FRAME_BEATS == 0;
+      return (beat + 1) % FRAME_BEATS == 0;
     endfunction
 
     function real squeeze_of(int k, int beat);
@@ -404,10 +459,55 @@
       return mask;
     endfunction
 
+    // STICKY since the last core reset
+    function logic [12:0] sticky_held(int at);
+      if (at < sticky_cycle || sticky_cycle < sticky_origin) begin
+        sticky_cycle = sticky_origin;
+        sticky_state = STICKY_RESET;
+      end
+      while (sticky_cycle < at) begin
+        logic [12:0] sets;
+        logic [12:0] clears;
+        sets = sticky_sets.exists(sticky_cycle) ? sticky_sets[sticky_cycle] : 13'h0;
+        clears = sticky_clears.exists(sticky_cycle) ? sticky_clears[sticky_cycle] : 13'h0;
+        sticky_state = sticky_next(sticky_state, clears, sets[3:0], sets[7:4], sets[11:8], 1'b1);
+        sticky_cycle++;
+      end
+      return sticky_state;
+    endfunction
+
+    // channels out of the choice
+    function logic [3:0] exclusion_held(int at);
+      logic [3:0] status;
+      status = sticky_sets.exists(at) ? sticky_sets[at][11:8] : 4'h0;
+      return mask_held(at) | lane_fault(sticky_held(at), status, 1'b1);
+    endfunction
+
+    // event raised by the partition in cycle e
+    function void lane_event(int k, int kind, int e);
+      int at;
+      logic [12:0] bits;
+      at = e + EVENT_TO_STATUS;
+      bits = sticky_sets.exists(at) ? sticky_sets[at] : 13'h0;
+      bits[4 * kind + k] = 1'b1;
+      sticky_sets[at] = bits;
+      if (at < sticky_cycle)
+        sticky_cycle = sticky_origin - 1;
+    endfunction
+
+    function void sticky_clear(int handshake, logic [12:0] bits);
+      int at;
+      at = handshake + STICKY_CLEAR - 1;
+      sticky_clears[at] = (sticky_clears.exists(at) ? sticky_clears[at] : 13'h0) | bits;
+      if (at < sticky_cycle)
+        sticky_cycle = sticky_origin - 1;
+    endfunction
+
     task observe_herald(int now, logic [23:0] word);
       int matched;
       bit listed;
       logic [3:0] mask;
+      logic [3:0] excluded;
       herald_expect_t entries [$];
       if ($isunknown(word)) begin
         if (core_rst_n === 1'b1 && herald_zero_strict)
@@ -425,12 +525,17 @@
       matched = 0;
       entries = herald_expect[now];
 
-      // the word is decided with the mask held in the cycle before
+      // the word is decided with the mask and the lane faults held in the cycle before
       mask = mask_held(now - MASK_TO_HERALD);
+      excluded = exclusion_held(now - MASK_TO_HERALD);
       foreach (entries[i]) begin
-        entries[i].word = herald(entries[i].sequence_number, entries[i].codes, mask);
-        if (mask != 4'h0 && entries[i].word != herald(entries[i].sequence_number, entries[i].codes))
+        logic [23:0] masked;
+        masked = herald(entries[i].sequence_number, entries[i].codes, mask);
+        entries[i].word = herald(entries[i].sequence_number, entries[i].codes, excluded);
+        if (mask != 4'h0 && masked != herald(entries[i].sequence_number, entries[i].codes))
           masks_deciding[mask] = 1'b1;
+        if (entries[i].word != masked)
+          faults_deciding[now] = 1'b1;
       end
       herald_seen[entries[0].bin] = word;
       foreach (entries[i]) begin
@@ -532,6 +637,10 @@
         if (ctrl_accepts)
           mask_since[ctrl_handshake + CTRL_TO_MASK] = value[11:8];
       end
+      if (!axi_abandon)
+        write_handshake = cycle + 1;
+      if (address == STICKY && !axi_abandon && strobe == 4'hF)
+        sticky_clear(cycle + 1, value[12:0]);
       ctl_drive_point();
       drive_s_axi_awvalid = 1'b0;
       drive_s_axi_wvalid = 1'b0;
@@ -1139,6 +1248,8 @@
         if (b >= 0 && at >= window_first(k, time_bins[b].marker) && at <= window_last(k, time_bins[b].marker)) begin
           time_bins[b].code[k] = result.photons + 1;
           time_bins[b].edge_sample[k] = result.edge_sample;
+          if (!bank_written[k][{result.epoch, 6'(result.abin)}])
+            codes_unloaded++;
         end
       end
     endfunction
@@ -1190,6 +1301,7 @@
         3: return (k == 1) ? 2 : 0;
         4: return 1;
         5: return ((time_bins.size() % 16) & (1 << k)) ? 1 : 2;
+        6: return channel_photons[k];
         2: return random_range(0, 4);
         default: return random_range(1, 4);
       endcase
@@ -1320,6 +1432,11 @@
     task reset_core_model();
       ctrl_value = '0;
       mask_since.delete();
+      sticky_sets.delete();
+      sticky_clears.delete();
+      sticky_origin = cycle;
+      sticky_cycle = cycle;
+      sticky_state = STICKY_RESET;
       epoch = 1'b0;
       cfg_valid = '0;
       marker_count = 0;
@@ -2948,7 +3065,7 @@
     endtask
 
     // the first rising edge of lane k's fclk after a moment, as the number of the beat that it captures
-    function int rising_beat_after(int k, real moment);
+    function int rising_beat_after(int k, real moment, real apart = 0.002);
       int beat;
       beat = int'($floor((moment - origin - lane_delay[k]) / period));
       if (beat < 2)
@@ -2956,26 +3073,26 @@
       beat -= beat % 2;
       while (beat_time(k, beat) <= moment)
         beat += 2;
-      if (beat_time(k, beat) - moment < 0.002 || moment - beat_time(k, beat - 2) < 0.002)
+      if (beat_time(k, beat) - moment < apart || moment - beat_time(k, beat - 2) < apart)
         edges_meet = 1'b1;
       return beat;
     endfunction
 
-    function int core_edge_after(real moment);
+    function int core_edge_after(real moment, real apart = 0.002);
       int edge_number;
       edge_number = int'($floor((moment - origin) / period)) + 1;
-      if (origin + edge_number * period - moment < 0.002 || moment - origin - (edge_number - 1) * period < 0.002)
+      if (origin + edge_number * period - moment < apart || moment - origin - (edge_number - 1) * period < apart)
         edges_meet = 1'b1;
       return edge_number;
     endfunction
 
     // the entry that finds eight entries unread, beat g entering the read register in cycle g + lead - 9
-    function int overflow_entry(int k, int first, int lead);
+    function int overflow_entry(int k, int first, int lead, real apart = 0.002);
       for (int j = first; j < first + 64; j++) begin
         int taken;
         int seen;
         taken = 2 * (j - BUFFER_DEPTH) + 1 + lead - 9;
-        seen = rising_beat_after(k, origin + taken * period) + 4;
+        seen = rising_beat_after(k, origin + taken * period, apart) + 4;
         if (2 * j + 2 < seen)
           return j;
       end
@@ -3382,6 +3499,682 @@
       check_histograms(1'b0);
     endtask
 
+    // lane faults
+
+    // a gained beat repeats the samples of the one before, without its frame bit. The beat is given back at
+    // beat last, while the lane is held in its restart, so that the new stream keeps its latency
+    function void slip_lane(int k, int first, int last, bit gained);
+      if (gained) begin
+        for (int beat = last - 1; beat >= first; beat--)
+          for (int i = 0; i < 4; i++)
+            streams[k].samples[4 * beat + i] = streams[k].samples[4 * beat + i - 4];
+      end
+      else begin
+        for (int beat = first; beat < last; beat++)
+          for (int i = 0; i < 4; i++)
+            streams[k].samples[4 * beat + i] = streams[k].samples[4 * beat + i + 4];
+      end
+      slip_first[k] = first;
+      slip_last[k] = last;
+      slip_gained[k] = gained;
+    endfunction
+
+    function int head_cycle(int k, int beat);
+      return beat + class_lead[k] - HEAD_TO_CLASS;
+    endfunction
+
+    // new stream after a restart
+    function int restart_sample(int k, int r);
+      int written_from;
+      written_from = rising_beat_after(k, origin + (r + 17) * period, EDGES_APART) + 4;
+      return 4 * FRAME_BEATS * ((written_from - 2 + FRAME_BEATS - 1) / FRAME_BEATS);
+    endfunction
+
+    // last beat delivered before a restart
+    task lane_cut(int k, int r);
+      int last_group;
+      last_group = r - class_lead[k] + HEAD_TO_CLASS - 1;
+      check(models[k].next_sample <= 4 * last_group,
+            $sformatf("lane %0d restarts in cycle %0d, which its model has passed", k, r));
+      models[k].restart_after(4 * last_group, restart_sample(k, r));
+    endtask
+
+    // frame error of a slip
+    function int slip_error(int k, int j, int i, bit gained);
+      return head_cycle(k, FRAME_BEATS * j + ((i == 0) ? 0 : (gained ? FRAME_BEATS : FRAME_BEATS - 1)));
+    endfunction
+
+    task frame_slip(int k, int j, int i, bit gained);
+      int error_cycle;
+      error_cycle = slip_error(k, j, i, gained);
+      slip_lane(k, FRAME_BEATS * j + i, error_cycle - class_lead[k] + HEAD_TO_CLASS + 12, gained);
+      lane_cut(k, error_cycle);
+      lane_event(k, FRAME_ERROR, error_cycle);
+    endtask
+
+    // fast into overflow
+    // the pause that gives the frame back falls in the restart hold, where no entry is written
+    function int overflow_ramp(int k, int first);
+      int entry;
+      int event_cycle;
+      int pause;
+      squeeze_frames[k] = 0;
+      squeeze_last[k] = STREAM_LENGTH;
+      for (int shift = 0; shift < 16; shift++) begin
+        squeeze_first[k] = first + 2 * shift;
+        edges_meet = 1'b0;
+        entry = overflow_entry(k, squeeze_first[k] / 2, class_lead[k], EDGES_APART);
+        if (entry < 0)
+          continue;
+        event_cycle = core_edge_after(beat_time(k, 2 * entry + 2), EDGES_APART) + 1;
+        pause = 2 * entry + 4;
+        while (origin + pause * period + lane_delay[k] < origin + (event_cycle + 4) * period)
+          pause++;
+        squeeze_last[k] = pause;
+        void'(restart_sample(k, event_cycle));
+        if (!edges_meet)
+          return event_cycle;
+        squeeze_last[k] = STREAM_LENGTH;
+      end
+      return -1;
+    endfunction
+
+    // slow into underflow
+    function int underflow_ramp(int k, int first);
+      for (int shift = 0; shift < 16; shift++) begin
+        stretch_first[k] = first + shift;
+        stretch_back[k] = STREAM_LENGTH;
+        edges_meet = 1'b0;
+        for (int beat = first; beat < first + 256; beat++) begin
+          int available;
+          available = core_edge_after(beat_time(k, 2 * (beat / 2) + 2), EDGES_APART) + 1;
+          if (available > head_cycle(k, beat)) begin
+            stretch_back[k] = 2 * (beat / 2) + 2;
+            void'(restart_sample(k, head_cycle(k, beat)));
+            if (!edges_meet && stretch_of(k, restart_sample(k, head_cycle(k, beat)) / 4 - 2) == 0.0)
+              return head_cycle(k, beat);
+            break;
+          end
+        end
+      end
+      stretch_first[k] = STREAM_LENGTH;
+      stretch_back[k] = STREAM_LENGTH;
+      return -1;
+    endfunction
+
+    function void lane_timing_nominal(int k);
+      squeeze_first[k] = STREAM_LENGTH;
+      squeeze_last[k] = STREAM_LENGTH;
+      stretch_first[k] = STREAM_LENGTH;
+      stretch_back[k] = STREAM_LENGTH;
+    endfunction
+
+    function string fault_name(int kind);
+      case (kind)
+        OVERFLOW: return "overflow";
+        UNDERFLOW: return "underflow";
+        default: return "frame error";
+      endcase
+    endfunction
+
+    // a herald d cycles after the first excluded one
+    task fault_block(int k, int kind, int d, int position = 3, bit gained = 1'b0);
+      int first;
+      int target;
+      int event_cycle;
+      int excluded_from;
+      int j;
+      traffic_on = 1'b0;
+      first = cycle + 40;
+      if (next_marker > first)
+        first = next_marker;
+
+      // event about three bins on
+      target = first + 28 + offset_value[k];
+      j = (target - class_lead[k] + HEAD_TO_CLASS) / FRAME_BEATS;
+      case (kind)
+        FRAME_ERROR: event_cycle = slip_error(k, j, position, gained);
+        OVERFLOW: event_cycle = overflow_ramp(k, target - class_lead[k] - 8);
+        default: event_cycle = underflow_ramp(k, target - class_lead[k] - 16);
+      endcase
+      check(event_cycle > 0, $sformatf("lane %0d: no ramp gives a lane event with clear timing", k));
+      excluded_from = event_cycle + EVENT_TO_STATUS + ((kind == FRAME_ERROR) ? 1 : STATUS_TO_STICKY + 1);
+
+      // the lane's model takes the restart before the bins are settled, since it must not pass the cut
+      next_marker = first + ((excluded_from + d - herald_cycle_of(0) - first) % 8 + 8) % 8;
+      plan_traffic(8, 8, 0.0);
+      if (kind == FRAME_ERROR)
+        frame_slip(k, j, position, gained);
+      else begin
+        lane_cut(k, event_cycle);
+        lane_event(k, kind, event_cycle);
+      end
+      settle_bins(time_bins.size() - 1);
+      traffic_on = 1'b1;
+      $display("lane %0d %s in cycle %0d, first herald excluded in cycle %0d, a herald %0d cycles from it", k,
+               fault_name(kind), event_cycle, excluded_from, d);
+      wait_cycle(excluded_from + d + 4);
+      check(faults_deciding.exists(excluded_from + d) == (d >= 0),
+            $sformatf("lane %0d: the herald of cycle %0d %s by the %s", k, excluded_from + d,
+                      (d >= 0) ? "was not decided" : "was decided", fault_name(kind)));
+
+      // lane back on time
+      wait_status(k, 1'b1);
+      lane_timing_nominal(k);
+    endtask
+
+    // a herald d cycles after the first one with the channel back
+    task clear_near(int d, logic [12:0] bits);
+      int first;
+      int target;
+      int handshake;
+      traffic_on = 1'b0;
+      first = cycle + 40;
+      if (next_marker > first)
+        first = next_marker;
+      if ((herald_cycle_of(first + 24) - d) % 2 != 0)
+        next_marker = first + 1;
+      plan_traffic(6, 8, 0.0);
+      settle_bins(time_bins.size() - 1);
+      target = time_bins[time_bins.size() - 3].herald_cycle;
+      handshake = target - d - STICKY_CLEAR - MASK_TO_HERALD;
+      wait_cycle(handshake - 5);
+      write_register(STICKY, 32'(bits));
+      check(write_handshake == handshake, $sformatf("STICKY write taken at the edge of cycle %0d, planned for %0d",
+                                                    write_handshake, handshake));
+      $display("STICKY clear taken at the edge of cycle %0d, a herald %0d cycles from its first", handshake, d);
+      traffic_on = 1'b1;
+      wait_cycle(target + 4);
+      check(faults_deciding.exists(target) == (d < 0),
+            $sformatf("the herald of cycle %0d %s by a lane fault after the clear", target,
+                      (d < 0) ? "was not decided" : "was decided"));
+    endtask
+
+    // single photons from channel k on
+    function void photons_from(int k);
+      photon_pattern = 6;
+      for (int c = 0; c < 4; c++)
+        channel_photons[c] = (c < k) ? 2 : 1;
+    endfunction
+
+    function bit faults_decided(int from, int upto);
+      foreach (faults_deciding[h])
+        if (h >= from && h <= upto)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // clear and new event together
+    task clear_with_event(int k);
+      int first;
+      int j;
+      int position;
+      bit gained;
+      int event_cycle;
+      traffic_on = 1'b0;
+      first = cycle + 40;
+      if (next_marker > first)
+        first = next_marker;
+      j = (first + 28 + offset_value[k] - class_lead[k] + HEAD_TO_CLASS) / FRAME_BEATS;
+
+      // writes take only even cycles
+      gained = (slip_error(k, j, 3, 1'b0) % 2 != 0);
+      position = gained ? 1 : 3;
+      event_cycle = slip_error(k, j, position, gained);
+      plan_traffic(8, 8, 0.0);
+      frame_slip(k, j, position, gained);
+      settle_bins(time_bins.size() - 1);
+      traffic_on = 1'b1;
+      wait_cycle(event_cycle - 5);
+      write_register(STICKY, 32'h0000_0FFF);
+      check(write_handshake == event_cycle, $sformatf("STICKY write taken at the edge of cycle %0d, planned for %0d",
+                                                      write_handshake, event_cycle));
+      $display("lane %0d frame error in cycle %0d, STICKY cleared in the cycle it is set", k, event_cycle);
+      wait_status(k, 1'b1);
+      read_expect(STICKY, 32'h100 << k);
+    endtask
+
+    // software restart in traffic
+    task restart_in_traffic(int k, logic [31:0] sticky_value);
+      int first;
+      int handshake;
+      traffic_on = 1'b0;
+      first = cycle + 40;
+      if (next_marker > first)
+        first = next_marker;
+      plan_traffic(6, 8, 0.0);
+      handshake = first + 20 + (first % 2);
+      lane_cut(k, handshake + 4);
+      settle_bins(time_bins.size() - 1);
+      traffic_on = 1'b1;
+      wait_cycle(handshake - 5);
+      write_register(COMMAND, 32'h10 << k);
+      check(write_handshake == handshake, $sformatf("LANE_RESTART taken at the edge of cycle %0d, planned for %0d",
+                                                    write_handshake, handshake));
+      wait_cycles(8);
+      wait_status(k, 1'b1);
+      read_expect(STICKY, sticky_value);
+    endtask
+
+    // slip with an edge just before it
+    task slip_trial(int k, int i, bit gained, int q);
+      bin_t entry;
+      int first;
+      int j;
+      int edge_sample;
+      int class_cycle;
+      int b;
+      bit delivered;
+      bit slipped;
+      logic [23:0] word;
+      first = cycle + 40;
+      if (next_marker > first)
+        first = next_marker;
+      j = (first + offset_value[k] + 8 - class_lead[k]) / FRAME_BEATS + 1;
+      edge_sample = 4 * (FRAME_BEATS * j + i - 1) + q;
+      class_cycle = edge_sample / 4 + class_lead[k];
+      entry.marker = class_cycle - offset_value[k] - (offset_wide[k] ? 1 : 0);
+      entry.sequence_number = add_marker(entry.marker);
+      entry.settled = 1'b0;
+      entry.expected = 1'b0;
+      for (int c = 0; c < 4; c++) begin
+        entry.code[c] = 0;
+        entry.edge_sample[c] = -1;
+      end
+      time_bins.push_back(entry);
+      b = time_bins.size() - 1;
+      next_marker = entry.marker + 8;
+      put_pulse(k, real'(edge_sample - edge_offset(models[k].config_of_epoch[epoch])), 1);
+      frame_slip(k, j, i, gained);
+      settle_bins(b);
+
+      // window complete before the error
+      delivered = edge_sample + 3 < 4 * (slip_error(k, j, i, gained) - class_lead[k] + HEAD_TO_CLASS);
+      check(time_bins[b].herald_cycle == class_cycle + 1,
+            $sformatf("lane %0d: the slip trial's herald comes in cycle %0d", k, time_bins[b].herald_cycle));
+      check(time_bins[b].edge_sample[k] == (delivered ? edge_sample : -1),
+            $sformatf("lane %0d: the slip trial's pulse gives edge %0d", k, time_bins[b].edge_sample[k]));
+
+      // no slipped result chosen
+      wait_cycle(time_bins[b].herald_cycle + 4);
+      slipped = time_bins[b].code[k] != 0 && time_bins[b].edge_sample[k] + 3 >= 4 * (FRAME_BEATS * j + i);
+      word = herald_seen.exists(b) ? herald_seen[b] : 24'h0;
+      check(!(slipped && word[2] && word[1:0] == 2'(k)),
+            $sformatf("lane %0d: herald %h chooses a result with slipped samples", k, word));
+      if (slipped && time_bins[b].code[k] == 2)
+        slips_at_risk[gained][i] = 1'b1;
+      $display("lane %0d %s beat at position %0d, edge at sample %0d: code %0d%s, herald %h in cycle %0d, error in %0d",
+               k, gained ? "gained" : "lost", i, q, time_bins[b].code[k], slipped ? " slipped" : "", word,
+               time_bins[b].herald_cycle, slip_error(k, j, i, gained));
+      wait_status(k, 1'b1);
+      read_expect(STICKY, 32'h100 << k);
+      write_register(STICKY, 32'h0000_0FFF);
+    endtask
+
+    // rows that pulses of one or two photons reach, whole or with a beat lost or gained in any group
+    function void exclusion_rows(ref bit histogram [256], ref bit boundary [64]);
+      lane_stream scratch;
+      lane_model probe;
+      result_t results [$];
+      scratch = new(256);
+      probe = new(0, scratch);
+      probe.config_of_epoch[0] = config_of_set(SET_A);
+      probe.config_of_epoch[1] = config_of_set(SET_A);
+      for (int photons = 1; photons <= 2; photons++)
+        for (int step = -4; step <= 28; step++)
+          for (int group = 11; group < 26; group++)
+            for (int gained = 0; gained < 2; gained++) begin
+              foreach (scratch.samples[n])
+                scratch.samples[n] = 0;
+              for (int n = 0; n < 26; n++)
+                scratch.samples[64 + n] = byte'(pulse_value(real'(n) - step / 8.0, photons));
+              if (gained)
+                for (int n = 255; n >= 4 * group; n--)
+                  scratch.samples[n] = scratch.samples[n - 4];
+              else
+                for (int n = 4 * group; n < 252; n++)
+                  scratch.samples[n] = scratch.samples[n + 4];
+              probe.restart(0);
+              results.delete();
+              probe.advance(200, results);
+              foreach (results[i]) begin
+                histogram[histogram_row(results[i].abin, results[i].sbin)] = 1'b1;
+                for (int d = -1; d <= 1; d++)
+                  if (results[i].abin + d >= 0 && results[i].abin + d < 64)
+                    boundary[results[i].abin + d] = 1'b1;
+              end
+            end
+    endfunction
+
+    // a boundary write takes STAGE0 and STAGE1 alone, so they are written once for the four channels
+    task load_exclusion_bank(bit boundary [64]);
+      for (int abin = 0; abin < 64; abin++) begin
+        logic [63:0] data;
+        int row;
+        if (!boundary[abin])
+          continue;
+        data = boundary_of(SET_SINGLE, abin);
+        row = {~epoch, 6'(abin)};
+        for (int i = 0; i < 2; i++) begin
+          write_register(STAGE0 + 16'(4 * i), data[32 * i +: 32]);
+          stage_value[i] = data[32 * i +: 32];
+        end
+        for (int k = 0; k < 4; k++) begin
+          mem_addr_value = 32'((k << 8) | row);
+          write_register(MEM_ADDR, mem_addr_value);
+          write_expect(MEM_OP, 32'h2, OKAY);
+          bank_row[k][row] = data;
+          bank_written[k][row] = 1'b1;
+        end
+      end
+    endtask
+
+    // single photons give n = 1 on every row that the exclusion runs reach, slipped windows included, so that no
+    // class code depends on the SRAM's power-up contents
+    task exclusion_start(bit write_memories);
+      bit histogram [256];
+      bit boundary [64];
+      exclusion_rows(histogram, boundary);
+      if (write_memories)
+        write_set(SET_A);
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int k = 0; k < 4; k++)
+          load_template(k, SET_A);
+        if (write_memories || pass == 0)
+          load_exclusion_bank(boundary);
+        quiet_switch();
+      end
+      ctrl_value = (ctrl_value & 32'h0000_0F00) | 32'(lanes_enabled);
+      write_register(CTRL, ctrl_value);
+      wait_status(8, 1'b1);
+      read_expect(STATUS, 32'h0000_0100 | 32'(lanes_enabled), 32'h0000_010F);
+      calibrate();
+      if (write_memories)
+        for (int k = 0; k < 4; k++)
+          for (int row = 0; row < 256; row++)
+            if (histogram[row] && !count_known[k][row])
+              histogram_access(k, row, 1'b1);
+      ctrl_value = (ctrl_value & 32'h0000_0F00) | 32'h10 | 32'(lanes_enabled);
+      write_register(CTRL, ctrl_value);
+      heralds_on = 1'b1;
+    endtask
+
+    // lane faults under the sustained workload
+    task test_exclude();
+      exclusion_start(1'b1);
+      herald_zero_strict = 1'b1;
+
+      // CORE_RESET_SEEN alone
+      read_expect(STICKY, 32'h0000_1000);
+      photon_pattern = 5;
+      traffic_on = 1'b1;
+      wait_cycles(136);
+      check(!faults_decided(0, cycle), "a herald decided with CORE_RESET_SEEN alone set");
+      write_register(STICKY, 32'h0000_1000);
+      restart_in_traffic(2, 32'h0);
+
+      // every fault on every channel
+      for (int k = 0; k < 4; k++) begin
+        photons_from(k);
+        for (int kind = 0; kind < 3; kind++) begin
+          int d;
+          d = ((k + kind) % 2 == 0) ? 0 : -1;
+          fault_block(k, kind, d, 2 + k, k % 2);
+          read_expect(STICKY, 32'h1 << (4 * kind + k));
+          read_expect(CTRL, ctrl_value);
+          clear_near(-1 - d, 13'h0FFF);
+          read_expect(STICKY, 32'h0);
+        end
+      end
+
+      // a restart leaves the bit, and a clear with a new event too
+      photons_from(1);
+      fault_block(1, FRAME_ERROR, 0, 5, 1'b1);
+      restart_in_traffic(1, 32'h0000_0200);
+      clear_with_event(1);
+      clear_near(0, 13'h0FFF);
+
+      // with the mask, then all four out
+      photons_from(0);
+      write_mask(4'b1001);
+      fault_block(1, FRAME_ERROR, 0, 4, 1'b0);
+      fault_block(2, OVERFLOW, 0);
+      read_expect(STICKY, 32'h0000_0204);
+      write_mask(4'b0000);
+      fault_block(0, UNDERFLOW, 0);
+      fault_block(3, FRAME_ERROR, 0, 6, 1'b1);
+      read_expect(STICKY, 32'h0000_0A14);
+      read_expect(CTRL, ctrl_value);
+      traffic_on = 1'b1;
+      wait_cycles(64);
+
+      // ctl reset alone
+      for (int offset = 0; offset < 2; offset++) begin
+        traffic_on = 1'b1;
+        wait_cycles(random_range(40, 80));
+        access_across_reset(offset, 2 * offset + 3, 1'b0, 1'b1);
+        load_sel_value = 0;
+        mem_addr_value = 0;
+        foreach (stage_value[i])
+          stage_value[i] = 0;
+        read_expect(STICKY, 32'h0000_0A14);
+        check_after_ctl_reset();
+      end
+      clear_near(0, 13'h0FFF);
+      stop_traffic();
+
+      // slips at every frame position
+      slips_at_risk = '{default: '0};
+      for (int position = 0; position < FRAME_BEATS; position++)
+        for (int gained = 0; gained < 2; gained++)
+          for (int q = 0; q < 4; q++)
+            slip_trial((position + gained + q) % 4, position, gained, q);
+
+      // a slipped result with n = 1 reaches a herald after every slip that delivers one
+      check(slips_at_risk[0] == 8'b0111_1110 && slips_at_risk[1] == 8'b1111_1110,
+            $sformatf("slipped results with n = 1 came after lost beats at positions %b and gained ones at %b",
+                      slips_at_risk[0], slips_at_risk[1]));
+
+      // RELOCK, and core reset alone
+      relock_sweep();
+      check_histograms(1'b0);
+      check(codes_unloaded == 0, $sformatf("%0d class codes from boundary rows never loaded", codes_unloaded));
+    endtask
+
+    // frame counter at the partitions
+    function int lane_count_at(int c, int phase);
+      return ((c - head_cycle(0, 0) + phase) % FRAME_BEATS + FRAME_BEATS) % FRAME_BEATS;
+    endfunction
+
+    task read_phase(output int phase);
+      logic [31:0] value;
+      read_register(PHASE, value);
+      check(value[3] === 1'b1, $sformatf("PHASE %h is not locked", value));
+      phase = int'(value[2:0]);
+    endtask
+
+    // a release phase of 0 would hide the spurious frame error, so the lanes move one cycle later
+    task phase_not_zero(output int phase);
+      read_phase(phase);
+      if (phase != 0)
+        return;
+      herald_enable(1'b0);
+      for (int k = 0; k < 4; k++)
+        lane_delay[k] += period;
+      wait_cycles(40);
+      write_register(COMMAND, 32'h4);
+      ctrl_value = ctrl_relock(ctrl_value);
+      wait_status(8, 1'b1);
+      for (int k = 0; k < 4; k++)
+        wait_status(k, 1'b1);
+      calibrate();
+      write_register(STICKY, 32'h0000_0FFF);
+      herald_enable(1'b1);
+      read_phase(phase);
+      check(phase != 0, "the release phase stays at 0 with the lanes a cycle later");
+    endtask
+
+    // RELOCK in traffic
+    task relock_in_traffic(int value, int phase, logic [31:0] lane_bits);
+      logic [31:0] sticky_value;
+      int first;
+      int handshake;
+      int count;
+      int first_bin;
+      int read_phase_value;
+      traffic_on = 1'b0;
+      first = cycle + 40;
+      if (next_marker > first)
+        first = next_marker;
+
+      // lanes restart four cycles on
+      handshake = first + 40 + first % 2;
+      while (lane_count_at(handshake + 4, phase) != value)
+        handshake += 2;
+
+      // bins up to the last herald, pulses across the restart
+      count = (handshake + 3 - herald_cycle_of(first)) / 8 + 1;
+      plan_traffic(count, 8, 0.0);
+      for (int b = 0; b < 2; b++)
+        for (int k = 0; k < 4; k++)
+          put_pulse(k, real'(pulse_start_of(next_marker + 8 * b)), 1);
+      for (int k = 0; k < 4; k++)
+        lane_cut(k, handshake + 4);
+      settle_bins(time_bins.size() - 1);
+      for (int k = 0; k < 4; k++)
+        take_results(k, models[k], 4 * (next_marker + 16 + offset_value[k] - class_lead[k]), -1, 1'b1);
+      next_marker += 16;
+      wait_cycle(handshake - 5);
+      write_register(COMMAND, 32'h4);
+      check(write_handshake == handshake, $sformatf("RELOCK taken at the edge of cycle %0d, planned for %0d",
+                                                    write_handshake, handshake));
+      ctrl_value = ctrl_relock(ctrl_value);
+      heralds_on = 1'b0;
+
+      // same phase, no lane bit
+      wait_status(8, 1'b1);
+      for (int k = 0; k < 4; k++)
+        wait_status(k, 1'b1);
+      read_phase(read_phase_value);
+      check(read_phase_value == phase, $sformatf("RELOCK moved the release phase from %0d to %0d", phase,
+                                                 read_phase_value));
+      read_register(STICKY, sticky_value);
+      $display("RELOCK in cycle %0d, frame counter %0d at the lanes' restart, release phase %0d: STICKY %h",
+               handshake + 2, value, phase, sticky_value);
+      check((sticky_value & 32'h0000_0FFF) === lane_bits,
+            $sformatf("STICKY %h after a RELOCK with the frame counter at %0d", sticky_value, value));
+      read_expect(CTRL, ctrl_value);
+      write_register(STICKY, 32'h0000_0FFF);
+
+      // first herald sets hit
+      calibrate();
+      herald_enable(1'b1);
+      first_bin = time_bins.size();
+      run_traffic(2, 8, 0.0);
+      check(herald_seen.exists(first_bin) && herald_seen[first_bin][23] && herald_seen[first_bin][2],
+            "the first herald after HERALD_EN does not set hit");
+    endtask
+
+    // fault on a quiet lane
+    task quiet_fault(int k);
+      int first;
+      int j;
+      traffic_on = 1'b0;
+      lane_quiet[k] = 1'b1;
+      first = cycle + 40;
+      if (next_marker > first)
+        first = next_marker;
+      j = (first + 28 + offset_value[k] - class_lead[k] + HEAD_TO_CLASS) / FRAME_BEATS;
+      plan_traffic(8, 8, 0.0);
+      frame_slip(k, j, 3, 1'b0);
+      settle_bins(time_bins.size() - 1);
+      traffic_on = 1'b1;
+      wait_cycle(slip_error(k, j, 3, 1'b0) + 8);
+      wait_status(k, 1'b1);
+      lane_quiet[k] = 1'b0;
+    endtask
+
+    // core reset alone in traffic
+    // the release comes an odd number of cycles after the first reset's, so that the frame counter meets the
+    // even cycles of ctl_clk with its other values
+    task core_reset_alone();
+      quiet_fault(0);
+      read_expect(STICKY, 32'h0000_0100);
+      traffic_on = 1'b1;
+      wait_cycles(random_range(40, 80));
+      soften_heralds();
+      traffic_on = 1'b0;
+      drop_markers_after(cycle + 2);
+      foreach (count_events[key]) begin
+        count_event_t events [$];
+        events = count_events[key];
+        foreach (events[i])
+          if (events[i].cycle >= cycle - 4)
+            events[i].certain = 1'b0;
+        count_events[key] = events;
+      end
+      herald_zero_strict = 1'b0;
+      wait_cycles(1 + cycle % 2);
+      #(0.2);
+      reset_fall_cycle = cycle;
+      drive_core_rst_n = 1'b0;
+      core_accesses = 0;
+      wait_cycles(40);
+      #(0.2);
+      drive_core_rst_n = 1'b1;
+      $display("core reset alone from cycle %0d to %0d", reset_fall_cycle, cycle);
+      read_expect(STICKY, 32'h0000_1000);
+      read_expect(CTRL, 32'h0);
+      wait_cycles(40);
+      forget_traffic();
+      heralds_uncertain = 1'b0;
+      herald_zero_strict = 1'b1;
+      reset_core_model();
+      check_after_core_reset();
+      for (int k = 0; k < 4; k++)
+        models[k].restart(4 * (cycle + 8));
+      exclusion_start(1'b0);
+    endtask
+
+    // RELOCK at every frame-counter value
+    task relock_sweep();
+      int phase;
+      bit [7:0] values_hit;
+      int parity;
+      logic [31:0] lane_bits;
+      photons_from(0);
+      values_hit = '0;
+      for (int pass = 0; pass < 2; pass++) begin
+        phase_not_zero(phase);
+        parity = lane_count_at(0, phase) % 2;
+        // the first RELOCK of each half finds a lane bit set, which it leaves
+        quiet_fault(3);
+        lane_bits = 32'h0000_0800;
+        for (int value = 0; value < FRAME_BEATS; value++)
+          if (value % 2 == parity) begin
+            relock_in_traffic(value, phase, lane_bits);
+            lane_bits = 32'h0;
+            values_hit[value] = 1'b1;
+          end
+        if (pass == 0)
+          core_reset_alone();
+      end
+      check(values_hit == 8'hFF, $sformatf("RELOCK reached the frame-counter values %b only", values_hit));
+      traffic_on = 1'b1;
+      wait_cycles(64);
+      stop_traffic();
+    endtask
+
+    // the RELOCK sweep alone, for older releases
+    task test_relock();
+      exclusion_start(1'b1);
+      herald_zero_strict = 1'b1;
+      write_register(STICKY, 32'h0000_1FFF);
+      relock_sweep();
+      check_histograms(1'b0);
+      check(codes_unloaded == 0, $sformatf("%0d class codes from boundary rows never loaded", codes_unloaded));
+    endtask
+
   endclass
 
   bench testbench = new;
@@ -3450,7 +4243,7 @@
         if (!lane_stopped[k]) begin
           for (int i = 0; i < 4; i++)
             data[8 * i +: 8] = 8'(testbench.stream_sample(k, 4 * beat + i) + 128);
-          frame = (beat % FRAME_BEATS == 0) || (beat == frame_extra_beat[k]);
+          frame = testbench.frame_of(k, beat);
         end
         moment = testbench.beat_time(k, beat);
         if (moment > $realtime)
@@ -3531,6 +4324,10 @@
       squeeze_frames[k] = 0;
       squeeze_first[k] = STREAM_LENGTH;
       squeeze_last[k] = STREAM_LENGTH;
+      slip_first[k] = STREAM_LENGTH;
+      slip_last[k] = STREAM_LENGTH;
+      stretch_first[k] = STREAM_LENGTH;
+      stretch_back[k] = STREAM_LENGTH;
       streams[k] = new(STREAM_LENGTH);
       models[k] = new(k, streams[k]);
       lane_quiet[k] = 1'b0;
@@ -3561,6 +4358,8 @@
       "lanes": testbench.test_lanes();
       "mask": testbench.test_mask();
       "mask_resets": testbench.test_mask_resets();
+      "exclude": testbench.test_exclude();
+      "relock": testbench.test_relock();
       default: testbench.fail($sformatf("no test named %s", test_name));
     endcase
     testbench.finish_run();
