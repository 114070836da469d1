--- a/tb/pnrc_tb.sv
+++ b/tb/pnrc_tb.sv
@@ -2705,6 +2705,8 @@
     // stopped lane clock
     task test_fclk_stop();
       logic [31:0] value;
+      // the resumed clocks' cases first, from the start state, in the same run
+      test_fclk_resume();
       start_up(1'b1);
       herald_zero_strict = 1'b1;
       photon_pattern = 0;
@@ -2779,6 +2781,222 @@
       check_histograms(1'b0);
     endtask
 
+    // first beat that lane k writes after a restart in cycle r
+    function int first_written_beat(int k, int r);
+      return rising_beat_after(k, origin + (r + 17) * period) + 2;
+    endfunction
+
+    // the first rising edge after a moment that leaves the write pointer at a value, first being the first beat
+    // written since the restart
+    function int pointer_beat(int k, int first, int pointer, real moment);
+      int beat;
+      beat = first + 2 * pointer;
+      while (beat_time(k, beat) < moment)
+        beat += 4 * FRAME_BEATS;
+      return beat;
+    endfunction
+
+    // a rising edge at a position in the frame, late enough for the clock to resume just before it
+    function int resume_beat(int k, real moment, int position);
+      int beat;
+      if (moment < $realtime)
+        moment = $realtime;
+      beat = rising_beat_after(k, moment + 2 * period);
+      while (beat % FRAME_BEATS != position)
+        beat += 2;
+      return beat;
+    endfunction
+
+    // the clock stops low after the falling edge of a beat, so the capture rows keep that beat and the one before
+    task fclk_stop_after(int k, int beat);
+      wait_until(beat_time(k, beat) + period / 4);
+      lane_stopped[k] = 1'b1;
+    endtask
+
+    task fclk_resume_at(int k, int beat);
+      wait_until(beat_time(k, beat - 2) + period / 4);
+      lane_stopped[k] = 1'b0;
+    endtask
+
+    // LANE_RESTART of lane k timed so that the first beat written after it lies at a position in the frame
+    task aligned_restart(string name, int k, int position, output int first);
+      int handshake;
+      handshake = cycle + 12 + cycle % 2;
+      while (first_written_beat(k, handshake + 4) % FRAME_BEATS != position)
+        handshake += 2;
+      wait_cycle(handshake - 5);
+      write_register(COMMAND, 32'h10 << k);
+      check(axi_accept_cycle + 1 == handshake,
+            $sformatf("%s: LANE_RESTART taken at the edge of cycle %0d, planned for %0d", name, axi_accept_cycle + 1,
+                      handshake));
+      first = first_written_beat(k, axi_accept_cycle + 5);
+    endtask
+
+    task poll_register(string name, logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
+                       output logic [31:0] value);
+      int start;
+      start = cycle;
+      forever begin
+        read_register(address, value);
+        if ((value & mask) === (expected & mask))
+          return;
+        if (cycle - start > 600) begin
+          fail($sformatf("%s: register %h reads %h, expected %h under mask %h", name, address, value, expected,
+                         mask));
+          return;
+        end
+      end
+    endtask
+
+    // lane k stops in traffic with its write pointer at 0 and a frame entry captured, and resumes with the frame
+    // beat four beats after its first rising edge
+    task resume_in_traffic(int k);
+      string name;
+      logic [31:0] locked_value;
+      logic [31:0] value;
+      int first;
+      int stop;
+      name = $sformatf("lane %0d stopped at pointer 0 in traffic", k);
+      stop_traffic();
+      lane_quiet[k] = 1'b1;
+      aligned_restart(name, k, 0, first);
+      poll_register(name, STATUS, 32'h1 << k, 32'h1 << k, value);
+      read_register(PHASE, locked_value);
+      write_register(STICKY, 32'h0000_0FFF);
+      traffic_on = 1'b1;
+
+      // stop
+      stop = pointer_beat(k, first, 0, $realtime + 8 * period);
+      fclk_stop_after(k, stop + 1);
+      $display("%s: the clock stops after beat %0d", name, stop + 1);
+      wait_cycles(40);
+      read_register(STATUS, value);
+      check(value[k] === 1'b0, $sformatf("%s: STATUS %h with the clock stopped", name, value));
+      read_register(STICKY, value);
+      check(value[4 + k] === 1'b1, $sformatf("%s: STICKY %h with the clock stopped", name, value));
+
+      // back by itself at its old arrival, with the underflow alone
+      fclk_resume_at(k, resume_beat(k, beat_time(k, stop + 1) + 130.0, 4));
+      poll_register(name, STATUS, 32'h1 << k, 32'h1 << k, value);
+      read_register(PHASE, value);
+      check(value[3:0] === locked_value[3:0] && value[4 * k + 4 +: 3] === locked_value[4 * k + 4 +: 3],
+            $sformatf("%s: PHASE %h once the lane is up, %h before the stop", name, value, locked_value));
+      wait_cycles(40);
+      read_register(STICKY, value);
+      check((value & 32'h0000_0FFF) === (32'h10 << k), $sformatf("%s: STICKY %h, expected the underflow alone", name,
+                                                                 value));
+      read_expect(STATUS, 32'hF, 32'hF);
+
+      // results of the lane again
+      write_register(STICKY, 32'h0000_0FFF);
+      wait_cycles(8);
+      lane_quiet[k] = 1'b0;
+      wait_cycles(120);
+      stop_traffic();
+    endtask
+
+    // lane k stops with its write pointer at a value, and every lane restarts by RELOCK or core reset before
+    // the clock resumes. The first arrival that the lane reports must be that of a RELOCK with every clock running.
+    task resume_before_lock(int k, bit core_reset, int pointer, int position, int resume_position);
+      string name;
+      logic [31:0] observed;
+      logic [31:0] clean;
+      logic [31:0] value;
+      int first;
+      int stop;
+      name = $sformatf("lane %0d stopped at pointer %0d before RELOCK", k, pointer);
+      if (core_reset)
+        name = $sformatf("lane %0d stopped at pointer %0d before core reset", k, pointer);
+      herald_enable(1'b0);
+      lane_quiet[k] = 1'b1;
+      aligned_restart(name, k, position, first);
+      poll_register(name, STATUS, 32'h1 << k, 32'h1 << k, value);
+      stop = pointer_beat(k, first, pointer, $realtime + 8 * period);
+      fclk_stop_after(k, stop + 1);
+      $display("%s: the clock stops after beat %0d", name, stop + 1);
+      wait_cycles(24);
+
+      if (!core_reset) begin
+        // a RELOCK of the older releases can set a frame error bit, so STICKY is cleared after it
+        write_register(COMMAND, 32'h4);
+        wait_cycles(24);
+        write_register(STICKY, 32'h0000_0FFF);
+        wait_cycles(40);
+        read_register(PHASE, value);
+        check(value[3] === 1'b0 && value[20 + k] === 1'b0, $sformatf("%s: PHASE %h with the clock stopped", name,
+                                                                     value));
+        fclk_resume_at(k, resume_beat(k, beat_time(k, stop + 1) + 130.0, resume_position));
+        poll_register(name, PHASE, 32'h8, 32'h8, observed);
+        poll_register(name, STATUS, 32'hF, 32'hF, value);
+      end
+      else begin
+        wait_cycles(1);
+        #(0.2);
+        drive_core_rst_n = 1'b0;
+        core_accesses = 0;
+        wait_cycles(40 + random_range(0, 20));
+        #(0.2);
+        drive_core_rst_n = 1'b1;
+        wait_cycles(40);
+        forget_traffic();
+        reset_core_model();
+        check_after_core_reset();
+
+        // the start-up polls the bus until the lock, so the clock resumes at a set time after the enable
+        fork
+          start_up(1'b0);
+          begin
+            wait (ctrl_value[k] === 1'b1);
+            wait_cycles(60);
+            fclk_resume_at(k, resume_beat(k, $realtime, resume_position));
+          end
+        join
+        read_register(PHASE, observed);
+      end
+      wait_cycles(40);
+      read_register(STICKY, value);
+      check((value & 32'h0000_0FFF) === 32'h0, $sformatf("%s: STICKY %h after the lock", name, value));
+
+      // the same clocks, every one running
+      recalibrate();
+      read_register(PHASE, clean);
+      check(observed[23:0] === clean[23:0],
+            $sformatf("%s: PHASE %h once the clock resumed, %h after a RELOCK with every clock running", name,
+                      observed, clean));
+      $display("%s: PHASE %h, with every clock running %h", name, observed, clean);
+      write_register(STICKY, 32'h0000_0FFF);
+      lane_quiet[k] = 1'b0;
+      traffic_on = 1'b1;
+      wait_cycles(120);
+      stop_traffic();
+    endtask
+
+    // stopped and resumed lane clock, the write pointer at 0 or 15
+    task test_fclk_resume();
+      // fclk edges kept clear of core edges, where the simulator's order would decide the synchronizers
+      for (int k = 0; k < 4; k++) begin
+        real place;
+        place = lane_delay[k] - period * $floor(lane_delay[k] / period);
+        if (place < 0.1 || place > period - 0.1)
+          lane_delay[k] += 0.2;
+      end
+      start_up(1'b1);
+      herald_zero_strict = 1'b1;
+      photon_pattern = 0;
+      traffic_on = 1'b1;
+      wait_cycles(60);
+      resume_in_traffic(3);
+
+      // a first rising edge two beats before a frame beat brings the captured frame beat four cycles early
+      resume_before_lock(1, 1'b0, 0, 0, 6);
+      resume_before_lock(2, 1'b1, 0, 0, 6);
+      resume_before_lock(0, 1'b0, 15, 2, 4);
+      traffic_on = 1'b1;
+      wait_cycles(100);
+      stop_traffic();
+      check_histograms(1'b0);
+    endtask
+
     // release phase from the reported arrivals, each within a spread of the lowest-numbered enabled lane
     task check_phase(int spread);
       logic [31:0] value;
@@ -3360,6 +3578,7 @@
       "registers": testbench.test_registers();
       "bins": testbench.test_bins();
       "workload_clear": testbench.test_workload_clear();
+      "fclk_resume": testbench.test_fclk_resume();
       "resets": testbench.test_resets();
       "fclk_stop": testbench.test_fclk_stop();
       "lanes": testbench.test_lanes();
