--- a/tb/pnrc_tb.sv
+++ b/tb/pnrc_tb.sv
@@ -3034,6 +3034,244 @@
       stop_traffic();
     endtask
 
+    // RELOCK timed on lane k's first written beat, as aligned_restart times LANE_RESTART
+    task aligned_relock(string name, int k, int position, output int first);
+      int handshake;
+      handshake = cycle + 12 + cycle % 2;
+      while (first_written_beat(k, handshake + 4) % FRAME_BEATS != position)
+        handshake += 2;
+      wait_cycle(handshake - 5);
+      write_register(COMMAND, 32'h4);
+      check(axi_accept_cycle + 1 == handshake,
+            $sformatf("%s: RELOCK taken at the edge of cycle %0d, planned for %0d", name, axi_accept_cycle + 1,
+                      handshake));
+      first = first_written_beat(k, axi_accept_cycle + 5);
+    endtask
+
+    // lane k stops right after the falling edge that completes the entry of the new stream's first or second
+    // frame beat after a RELOCK with every clock running. With the frame beat in entry 0 the lane is still armed
+    // and the stop sets no bit. With it in a later entry the lane searches and underflows.
+    task stop_at_frame_beat(int k, int position, int frame, int resume_position);
+      string name;
+      string which;
+      logic [31:0] expected;
+      logic [31:0] observed;
+      logic [31:0] clean;
+      logic [31:0] value;
+      int entry;
+      int first;
+      int stop;
+      int resume;
+      which = "first";
+      if (frame == 2)
+        which = "second";
+      entry = (FRAME_BEATS - position) % FRAME_BEATS / 2 + (frame - 1) * FRAME_BEATS / 2;
+      name = $sformatf("lane %0d stopped at the %s frame beat in entry %0d after RELOCK", k, which, entry);
+      expected = (entry == 0) ? 32'h0 : 32'h10 << k;
+      herald_enable(1'b0);
+      lane_quiet[k] = 1'b1;
+      aligned_relock(name, k, position, first);
+      stop = first + 2 * entry + 1;
+      check(beat_time(k, stop) > $realtime, $sformatf("%s: beat %0d passed before the stop", name, stop));
+      fork
+        fclk_stop_after(k, stop);
+      join_none
+
+      // the clear takes RELOCK's spurious frame error of the older releases, so it must land before the stop
+      write_register(STICKY, 32'h0000_0FFF);
+      check(origin + (axi_accept_cycle + 4) * period < beat_time(k, stop),
+            $sformatf("%s: STICKY cleared in cycle %0d, after the stop", name, axi_accept_cycle + 4));
+
+      // down with the clock stopped
+      wait_cycles(24);
+      read_register(STATUS, value);
+      check(value[k] === 1'b0, $sformatf("%s: STATUS %h with the clock stopped", name, value));
+      read_register(PHASE, value);
+      check(value[20 + k] === 1'b0, $sformatf("%s: PHASE %h with the clock stopped", name, value));
+      read_register(STICKY, value);
+      check((value & 32'h0000_0FFF) === expected, $sformatf("%s: STICKY %h with the clock stopped, expected %h", name,
+                                                            value, expected));
+
+      // back after 80 to 160 edges. The first edge back is never at position 2, so the stop is not a whole number
+      // of frames and a replayed frame beat would lie off the frame grid.
+      resume = resume_beat(k, beat_time(k, stop) + period * random_range(80, 150), resume_position);
+      $display("%s: the clock stops after beat %0d, the first written %0d, and runs again at beat %0d", name, stop,
+               first, resume);
+      fclk_resume_at(k, resume);
+      poll_register(name, STATUS, 32'hF, 32'hF, value);
+      read_register(PHASE, observed);
+      wait_cycles(40);
+      read_register(STICKY, value);
+      check((value & 32'h0000_0FFF) === expected, $sformatf("%s: STICKY %h once the lane is up, expected %h", name,
+                                                            value, expected));
+
+      // the same clocks, every one running
+      recalibrate();
+      read_register(PHASE, clean);
+      check(observed[23:0] === clean[23:0],
+            $sformatf("%s: PHASE %h once the clock ran, %h after a RELOCK with every clock running", name, observed,
+                      clean));
+      $display("%s: PHASE %h, with every clock running %h", name, observed, clean);
+      write_register(STICKY, 32'h0000_0FFF);
+      lane_quiet[k] = 1'b0;
+      traffic_on = 1'b1;
+      wait_cycles(120);
+      stop_traffic();
+    endtask
+
+    // lane k's clock is delayed by one core period in cycle r + offset after a LANE_RESTART in cycle r, and again
+    // four cycles later. Each step falls in its own fclk period, so the write pointer still moves at least every
+    // third cycle and the lane must come up without a STICKY bit. It takes two steps to empty the head in the
+    // search, because the search starts a beat behind the write pointer.
+    task trim_in_search(int k, int offset);
+      string name;
+      logic [31:0] locked;
+      logic [31:0] value;
+      real delay;
+      real moment;
+      int first;
+      int restart;
+      int entries [2];
+      name = $sformatf("lane %0d trimmed twice from cycle %0d after LANE_RESTART", k, offset);
+      read_register(PHASE, locked);
+      write_register(STICKY, 32'h0000_0FFF);
+      lane_quiet[k] = 1'b1;
+      delay = lane_delay[k];
+
+      // the first frame beat in entry 3, after six beats that the search reads
+      aligned_restart(name, k, 2, first);
+      restart = axi_accept_cycle + 5;
+
+      // each step half-way through a core cycle, clear of the lane's data changes, so that the simulator's order
+      // cannot decide which edge it delays. Edges less than half a period ahead are already scheduled.
+      for (int step = 0; step < 2; step++) begin
+        moment = origin + (restart + offset + 4 * step + 0.5) * period;
+        check(moment > $realtime, $sformatf("%s: step %0d planned for %0.3f ns, passed", name, step, moment));
+        wait_until(moment);
+        entries[step] = (rising_beat_after(k, moment + period / 2) - first - 2) / 2;
+        lane_delay[k] += period;
+      end
+      $display("%s: the steps delay the writes from entries %0d and %0d on, the frame beat is in entry 3", name,
+               entries[0], entries[1]);
+
+      // up by itself at the locked phase, the others untouched
+      poll_register(name, STATUS, 32'hF, 32'hF, value);
+      wait_cycles(16);
+      read_register(STICKY, value);
+      check((value & 32'h0000_0FFF) === 32'h0, $sformatf("%s: STICKY %h, expected none", name, value));
+      read_register(PHASE, value);
+      check(value[3:0] === locked[3:0] && value[20 + k] === 1'b1,
+            $sformatf("%s: PHASE %h, %h before the restart", name, value, locked));
+
+      // the delay back a quarter period a cycle with the lane running, since a whole period at once would give
+      // a zero-width fclk phase
+      for (int quarter = 0; quarter < 8; quarter++) begin
+        lane_delay[k] -= 0.25 * period;
+        @(posedge core_clk);
+      end
+      lane_delay[k] = delay;
+      wait_cycles(16);
+      read_register(STATUS, value);
+      check(value[3:0] === 4'hF, $sformatf("%s: STATUS %h once the delay is back", name, value));
+      read_register(STICKY, value);
+      check((value & 32'h0000_0FFF) === 32'h0, $sformatf("%s: STICKY %h once the delay is back", name, value));
+      lane_quiet[k] = 1'b0;
+    endtask
+
+    // lane k restarts with its first written beat two beats into a frame and a pulse whose edge is the first sample
+    // of the last beat that the search drops. A search that passed its dropped beats to the filter would arm the
+    // detector on the four beats before that one and classify the pulse. Those beats run unbroken only where the
+    // frame beat waits two cycles for the release, as on the latest lane, so an earlier lane is first delayed by
+    // whole core periods.
+    task pulse_before_frame(int k);
+      string name;
+      chan_config_t cfg;
+      lane_stream scratch;
+      lane_model probe;
+      result_t results [$];
+      logic [127:0] contents;
+      logic [31:0] locked;
+      logic [31:0] value;
+      real delay;
+      int steps;
+      int rise;
+      int row;
+      int lane_of_count;
+      int first;
+      int frame;
+      int edge_sample;
+      int accept;
+      int answer;
+      int counted;
+      name = $sformatf("lane %0d pulsed before its first frame beat after LANE_RESTART", k);
+
+      // row of an isolated pulse
+      cfg = models[k].config_of_epoch[epoch];
+      rise = edge_offset(cfg);
+      scratch = new(256);
+      probe = new(k, scratch);
+      probe.config_of_epoch[0] = cfg;
+      probe.config_of_epoch[1] = cfg;
+      for (int n = 0; n < 22; n++)
+        scratch.samples[64 + n] = byte'(pulse_value(real'(n), 1));
+      probe.advance(200, results);
+      row = histogram_row(results[0].abin, results[0].sbin);
+      lane_of_count = histogram_lane(results[0].sbin);
+      histogram_access(k, row, !count_known[k][row]);
+
+      // delay steps half-way through a core cycle, four cycles apart
+      read_register(PHASE, locked);
+      write_register(STICKY, 32'h0000_0FFF);
+      lane_quiet[k] = 1'b1;
+      delay = lane_delay[k];
+      steps = (int'(locked[2:0]) - int'(locked[4 * k + 4 +: 3]) + FRAME_BEATS) % FRAME_BEATS - 2;
+      for (int step = 0; step < steps; step++) begin
+        wait_until(origin + (cycle + 4.5) * period);
+        lane_delay[k] += period;
+      end
+      wait_cycles(8);
+
+      aligned_restart(name, k, 2, first);
+      frame = first + FRAME_BEATS - 2;
+      edge_sample = 4 * (frame - 1);
+      check(beat_time(k, (edge_sample - rise) / 4) > $realtime,
+            $sformatf("%s: the pulse starts at beat %0d, already driven", name, (edge_sample - rise) / 4));
+      put_pulse(k, real'(edge_sample - rise), 1);
+      check(models[k].next_sample <= 4 * frame, $sformatf("%s: the model has passed sample %0d", name, 4 * frame));
+      models[k].restart(4 * frame);
+      $display("%s: delayed %0d cycles, beats %0d to %0d dropped, edge at sample %0d, the stream starts at beat %0d",
+               name, steps, first, frame - 1, edge_sample, frame);
+
+      // up at the locked phase with the frame beat two cycles early, no event and no count
+      poll_register(name, STATUS, 32'hF, 32'hF, value);
+      wait_cycles(40);
+      read_register(STICKY, value);
+      check((value & 32'h0000_0FFF) === 32'h0, $sformatf("%s: STICKY %h, expected none", name, value));
+      read_register(PHASE, value);
+      check(value[3:0] === locked[3:0] && value[20 + k] === 1'b1 && value[4 * k + 4 +: 3] === locked[2:0] - 3'd2,
+            $sformatf("%s: PHASE %h, %h before the restart", name, value, locked));
+      histogram_read(k, row, 1'b0, contents, accept, answer);
+      counted = int'(contents[16 * lane_of_count +: 16]) - count_base[k][row][lane_of_count];
+      check(counted == 0, $sformatf("%s: %0d counts of the pulse with its edge at sample %0d", name, counted,
+                                    edge_sample));
+      for (int i = 0; i < counted; i++)
+        add_count(k, row, lane_of_count, accept - 1, 1'b1);
+      histogram_account(k, row, 1'b0, contents, accept, answer);
+
+      // the delay back a quarter period a cycle with the lane running
+      for (int quarter = 0; quarter < 4 * steps; quarter++) begin
+        lane_delay[k] -= 0.25 * period;
+        @(posedge core_clk);
+      end
+      lane_delay[k] = delay;
+      wait_cycles(16);
+      read_register(STATUS, value);
+      check(value[3:0] === 4'hF, $sformatf("%s: STATUS %h once the delay is back", name, value));
+      read_register(STICKY, value);
+      check((value & 32'h0000_0FFF) === 32'h0, $sformatf("%s: STICKY %h once the delay is back", name, value));
+      lane_quiet[k] = 1'b0;
+    endtask
+
     // stopped and resumed lane clock, the write pointer at 0 or 15
     task test_fclk_resume();
       // fclk edges kept clear of core edges, where the simulator's order would decide the synchronizers
@@ -3054,6 +3292,21 @@
       resume_before_lock(1, 1'b0, 0, 0, 6);
       resume_before_lock(2, 1'b1, 0, 0, 6);
       resume_before_lock(0, 1'b0, 15, 2, 4);
+
+      // stops just after RELOCK at the first and the second frame beat
+      stop_at_frame_beat(2, 0, 1, 6);
+      stop_at_frame_beat(0, 4, 1, 4);
+      stop_at_frame_beat(3, 0, 2, 0);
+      stop_at_frame_beat(1, 2, 2, 6);
+
+      // a pulse in the beats that a search drops, on every lane
+      for (int k = 0; k < 4; k++)
+        pulse_before_frame(k);
+
+      // trim steps from the arm to the release, on every lane
+      for (int offset = 19; offset < 30; offset += 4)
+        for (int k = 0; k < 4; k++)
+          trim_in_search(k, offset);
       traffic_on = 1'b1;
       wait_cycles(100);
       stop_traffic();
