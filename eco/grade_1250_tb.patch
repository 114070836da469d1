--- a/tb/pnrc_tb.sv
+++ b/tb/pnrc_tb.sv
@@ -61,6 +61,17 @@
   localparam int UNDERFLOW = 1;
   localparam int FRAME_ERROR = 2;
 
+  // frame beats may reach the pins this far apart, in ns, whatever the core period
+  localparam real LANE_SKEW = 1.33;
+
+  // place of each lane in the skew, from 0 (earliest) to 3, for four orders
+  localparam int SKEW_ORDER [4][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{2, 0, 3, 1}};
+  localparam int SKEW_TRIALS = 8;
+  localparam int SKEW_BINS = 24;
+
+  // the specification's bound from the last fit-window sample at the pins to the herald
+  localparam int LATENCY_BOUND = 22;
+
   // run settings
   string test_name;
   int unsigned seed;
@@ -188,6 +199,9 @@
   int squeeze_first [4];
   int squeeze_last [4];
 
+  // extra shift of a ramped lane, on top of its quarter periods
+  real ramp_offset [4];
+
   // markers
   bit marker_at [int];
   int marker_count;
@@ -416,9 +430,9 @@
       quarters = beat - stretch_first[k];
       if (beat > stretch_back[k])
         quarters = stretch_back[k] - stretch_first[k] - 2 * (beat - stretch_back[k]);
-      if (quarters < 0)
+      if (quarters <= 0)
         return 0.0;
-      return 0.25 * period * quarters;
+      return 0.25 * period * quarters + ramp_offset[k];
     endfunction
 
     // frame bit after a slip
@@ -434,6 +448,7 @@
 
     function real squeeze_of(int k, int beat);
       int quarters;
+      real shift;
       if (beat >= squeeze_last[k])
         return 0.0;
       quarters = beat - squeeze_first[k];
@@ -441,7 +456,10 @@
         quarters = 0;
       if (quarters > SQUEEZE_BEATS)
         quarters = SQUEEZE_BEATS;
-      return 0.25 * period * quarters + FRAME_BEATS * period * squeeze_frames[k];
+      shift = 0.25 * period * quarters;
+      if (quarters > 0)
+        shift += ramp_offset[k];
+      return shift + FRAME_BEATS * period * squeeze_frames[k];
     endfunction
 
     // a marker high at the pin in cycle m - 1 opens its bin in cycle m
@@ -3602,7 +3620,14 @@
       return -1;
     endfunction
 
+    function int lane_ramp(int k, int kind, int target);
+      if (kind == OVERFLOW)
+        return overflow_ramp(k, target - class_lead[k] - 8);
+      return underflow_ramp(k, target - class_lead[k] - 16);
+    endfunction
+
     function void lane_timing_nominal(int k);
+      ramp_offset[k] = 0.0;
       squeeze_first[k] = STREAM_LENGTH;
       squeeze_last[k] = STREAM_LENGTH;
       stretch_first[k] = STREAM_LENGTH;
@@ -3632,11 +3657,20 @@
       // event about three bins on
       target = first + 28 + offset_value[k];
       j = (target - class_lead[k] + HEAD_TO_CLASS) / FRAME_BEATS;
-      case (kind)
-        FRAME_ERROR: event_cycle = slip_error(k, j, position, gained);
-        OVERFLOW: event_cycle = overflow_ramp(k, target - class_lead[k] - 8);
-        default: event_cycle = underflow_ramp(k, target - class_lead[k] - 16);
-      endcase
+      if (kind == FRAME_ERROR)
+        event_cycle = slip_error(k, j, position, gained);
+      else
+        event_cycle = lane_ramp(k, kind, target);
+
+      // a lane delay on a quarter point of the period puts some fclk edge of every ramp on a core edge. The ramp is
+      // then tried again with an eighth of a period added to the lane's shift, which puts its edges half-way between
+      // the quarter points.
+      if (kind != FRAME_ERROR && event_cycle < 0) begin
+        ramp_offset[k] = period / 8.0;
+        event_cycle = lane_ramp(k, kind, target);
+        $display("lane %0d at %0.3f ns: %s ramp moved %0.3f ns off the quarter points", k, lane_delay[k],
+                 fault_name(kind), ramp_offset[k]);
+      end
       check(event_cycle > 0, $sformatf("lane %0d: no ramp gives a lane event with clear timing", k));
       excluded_from = event_cycle + EVENT_TO_STATUS + ((kind == FRAME_ERROR) ? 1 : STATUS_TO_STICKY + 1);
 
@@ -4165,6 +4199,102 @@
       stop_traffic();
     endtask
 
+    // lanes spread evenly over the skew in one of four orders, the group an eighth of a cycle later in each
+    // trial. The 50 ps offset keeps fclk edges off core_clk edges at 800 ps, where the simulator's order of the
+    // two would decide the capture. The lanes stop while their delays change, because a lane moved earlier
+    // would send the beats in between as a burst.
+    task move_lanes(int trial);
+      for (int k = 0; k < 4; k++)
+        lane_stopped[k] = 1'b1;
+      wait_cycles(4);
+      for (int k = 0; k < 4; k++)
+        lane_delay[k] = 0.05 + trial * period / 8.0 + LANE_SKEW * SKEW_ORDER[trial % 4][k] / 3.0;
+      wait_cycles(4);
+      for (int k = 0; k < 4; k++)
+        lane_stopped[k] = 1'b0;
+    endtask
+
+    // each arrival in PHASE lies within a count of the lane's delay after the earliest lane
+    task check_skew_arrivals(int trial);
+      logic [31:0] value;
+      int earliest;
+      check_phase(2);
+      read_register(PHASE, value);
+      earliest = 0;
+      for (int k = 1; k < 4; k++)
+        if (lane_delay[k] < lane_delay[earliest])
+          earliest = k;
+      for (int k = 0; k < 4; k++) begin
+        real cycles;
+        int counts;
+        cycles = (lane_delay[k] - lane_delay[earliest]) / period;
+        counts = ((int'(value[4 * k + 4 +: 3]) - int'(value[4 * earliest + 4 +: 3])) % 8 + 8) % 8;
+        check(counts >= int'($floor(cycles)) && counts <= int'($ceil(cycles)),
+              $sformatf("PHASE %h: lane %0d arrives %0d counts after lane %0d, %0.3f cycles behind it", value, k,
+                        counts, earliest, cycles));
+      end
+      $display("skew trial %0d: lanes at %0.3f %0.3f %0.3f %0.3f ns, PHASE %h", trial, lane_delay[0],
+               lane_delay[1], lane_delay[2], lane_delay[3], value);
+    endtask
+
+    task skew_trial(int trial);
+      logic [31:0] value;
+      int first_bin;
+
+      // new delays and RELOCK. A lane moved under the old phase can fault until RELOCK restarts it, so STICKY
+      // is cleared once the phase is locked again and every lane is up.
+      if (trial > 0) begin
+        herald_enable(1'b0);
+        move_lanes(trial);
+        wait_cycles(40);
+        write_register(COMMAND, 32'h4);
+        ctrl_value = ctrl_relock(ctrl_value);
+        wait_status(8, 1'b1);
+        for (int k = 0; k < 4; k++)
+          wait_status(k, 1'b1);
+        write_register(STICKY, 32'h0000_0FFF);
+        calibrate();
+        herald_enable(1'b1);
+      end
+      check_skew_arrivals(trial);
+
+      // a pulse on every lane in every bin, each herald carrying all four class codes
+      first_bin = time_bins.size();
+      run_traffic(SKEW_BINS);
+      for (int k = 0; k < 4; k++) begin
+        int results;
+        results = 0;
+        for (int b = first_bin; b < time_bins.size(); b++)
+          if (herald_seen.exists(b) && herald_seen[b][3 + 3 * k +: 3] != 3'd0)
+            results++;
+        check(results == SKEW_BINS, $sformatf("skew trial %0d: lane %0d gives %0d results in %0d bins", trial, k,
+                                              results, SKEW_BINS));
+      end
+
+      // no lane fault, every lane up and the phase still locked
+      read_register(STICKY, value);
+      check(value[11:0] === 12'h0, $sformatf("STICKY %h: lane fault with the lanes %0.2f ns apart", value, LANE_SKEW));
+      read_expect(STATUS, 32'h0000_010F, 32'h0000_010F);
+    endtask
+
+    // frame beats at the pins as far apart as the interface allows
+    task test_lane_skew();
+      move_lanes(0);
+      start_up(1'b1);
+      herald_zero_strict = 1'b1;
+      photon_pattern = 0;
+      measuring = 1'b1;
+      for (int trial = 0; trial < SKEW_TRIALS; trial++)
+        skew_trial(trial);
+      measuring = 1'b0;
+      check_histograms(1'b0);
+      for (int k = 0; k < 4; k++)
+        $display("lane %0d classified %0d results, latency %0d %0d %0d %0d cycles by edge phase", k, classified[k],
+                 latency_by_phase[0][k], latency_by_phase[1][k], latency_by_phase[2][k], latency_by_phase[3][k]);
+      check(latency_worst <= LATENCY_BOUND, $sformatf("latency %0d cycles with the lanes %0.2f ns apart",
+                                                      latency_worst, LANE_SKEW));
+    endtask
+
     // the RELOCK sweep alone, for older releases
     task test_relock();
       exclusion_start(1'b1);
@@ -4324,6 +4454,7 @@
       squeeze_frames[k] = 0;
       squeeze_first[k] = STREAM_LENGTH;
       squeeze_last[k] = STREAM_LENGTH;
+      ramp_offset[k] = 0.0;
       slip_first[k] = STREAM_LENGTH;
       slip_last[k] = STREAM_LENGTH;
       stretch_first[k] = STREAM_LENGTH;
@@ -4360,6 +4491,7 @@
       "mask_resets": testbench.test_mask_resets();
       "exclude": testbench.test_exclude();
       "relock": testbench.test_relock();
+      "lane_skew": testbench.test_lane_skew();
       default: testbench.fail($sformatf("no test named %s", test_name));
     endcase
     testbench.finish_run();
