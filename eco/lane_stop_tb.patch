--- a/tb/pnrc_tb.sv
+++ b/tb/pnrc_tb.sv
@@ -3034,6 +3034,91 @@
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
     // stopped and resumed lane clock, the write pointer at 0 or 15
     task test_fclk_resume();
       // fclk edges kept clear of core edges, where the simulator's order would decide the synchronizers
@@ -3054,6 +3139,12 @@
       resume_before_lock(1, 1'b0, 0, 0, 6);
       resume_before_lock(2, 1'b1, 0, 0, 6);
       resume_before_lock(0, 1'b0, 15, 2, 4);
+
+      // stops just after RELOCK at the first and the second frame beat
+      stop_at_frame_beat(2, 0, 1, 6);
+      stop_at_frame_beat(0, 4, 1, 4);
+      stop_at_frame_beat(3, 0, 2, 0);
+      stop_at_frame_beat(1, 2, 2, 6);
       traffic_on = 1'b1;
       wait_cycles(100);
       stop_traffic();
