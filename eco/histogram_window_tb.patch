--- a/tb/pnrc_tb.sv
+++ b/tb/pnrc_tb.sv
@@ -724,8 +724,17 @@
       answer = memory_answer_cycle;
     endtask
 
-    // a count read between acceptance and answer holds every result classified before acceptance and
-    // may hold those classified before the answer
+    // results are timed by res_valid at the partition's pin, two cycles before the class register. The MEM_OP
+    // write's handshake begins cycle accept + 1 and bvalid is first high in cycle answer - 1, and a count read
+    // holds every result that reached the pin before the first and none that reached it after the second
+    function bit before_handshake(count_event_t entry, int accept);
+      return entry.cycle - 2 < accept + 1;
+    endfunction
+
+    function bit after_answer(count_event_t entry, int answer);
+      return entry.cycle - 2 > answer - 1;
+    endfunction
+
     function void count_range(int channel, int row, int accept, int answer, count_event_t events [$],
                               ref int low [8], ref int high [8]);
       for (int l = 0; l < 8; l++) begin
@@ -733,9 +742,9 @@
         high[l] = count_base[channel][row][l];
       end
       foreach (events[i]) begin
-        if (events[i].cycle < accept && events[i].certain)
+        if (events[i].certain && before_handshake(events[i], accept))
           low[events[i].lane]++;
-        if (events[i].cycle <= answer + 3)
+        if (!after_answer(events[i], answer))
           high[events[i].lane]++;
       end
       for (int l = 0; l < 8; l++) begin
@@ -778,9 +787,9 @@
         foreach (events[i]) begin
           count_event_t entry;
           entry = events[i];
-          if (clear && entry.cycle >= accept && entry.cycle <= answer + 3)
+          if (clear && !before_handshake(entry, accept) && !after_answer(entry, answer))
             entry.certain = 1'b0;
-          if (entry.cycle > answer + 3 || (clear && entry.cycle >= accept))
+          if (after_answer(entry, answer) || (clear && !before_handshake(entry, accept)))
             kept.push_back(entry);
         end
         if (count_events.exists(key))
@@ -804,9 +813,9 @@
       foreach (events[i]) begin
         count_event_t entry;
         entry = events[i];
-        if (taken[entry.lane] > 0 && entry.cycle <= answer + 3)
+        if (taken[entry.lane] > 0 && !after_answer(entry, answer))
           taken[entry.lane]--;
-        else if (entry.cycle < accept && !entry.certain)
+        else if (before_handshake(entry, accept) && !entry.certain)
           ;
         else
           kept.push_back(entry);
@@ -2247,6 +2256,59 @@
         wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
     endtask
 
+    // a read or read-and-clear of a row that counts every pulse of its channel, placed at each phase of the pulses,
+    // so that results reach the pin just before the handshake and just after the answer
+    task count_window_sweep();
+      logic [127:0] contents;
+      logic [31:0] value;
+      int row;
+      int first;
+      int accept;
+      int answer;
+      photon_pattern = 4;
+      for (int trial = 0; trial < 16; trial++) begin
+        int k;
+        int planned;
+        bit clear;
+        k = trial % 4;
+        clear = trial / 8;
+        planned = cycle;
+        traffic_into_one_row(k, row, first);
+        if (row < 0)
+          return;
+
+        // the handshake falls on a ctl_clk edge, so pulses whose phase cannot give this trial's offset run
+        // out unread and the traffic is planned again one cycle later
+        if ((first + trial) % 2 != 0) begin
+          wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
+          if ((cycle - planned) % 2 == 0)
+            wait_cycles(1);
+          traffic_into_one_row(k, row, first);
+          if (row < 0)
+            return;
+        end
+        mem_addr_value = 32'(((TARGET_HISTOGRAM + k) << 8) | row);
+        write_register(MEM_ADDR, mem_addr_value);
+
+        // the handshake comes 0 to 7 cycles after the first result reaches the pin
+        wait_cycle(first - 8 + trial % 8);
+        write_expect(MEM_OP, clear ? 32'h3 : 32'h1, OKAY);
+        accept = axi_accept_cycle;
+        answer = axi_answer_cycle;
+        for (int i = 0; i < 4; i++) begin
+          read_register(STAGE0 + 16'(4 * i), value);
+          contents[32 * i +: 32] = value;
+          stage_value[i] = value;
+        end
+        check(count_known[k][row], $sformatf("histogram %0d row %0d read in the sweep has no known base", k, row));
+        histogram_account(k, row, clear, contents, accept, answer);
+        $display("histogram %0d row %0d, read-and-clear %0d: handshake %0d cycles after the first result at the pin", k,
+                 row, clear, accept + 1 - (first - 2));
+        wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
+      end
+      photon_pattern = 0;
+    endtask
+
     // workload with software read-and-clear of the counted rows
     task test_workload_clear();
       int rows [$];
@@ -2262,6 +2324,7 @@
         foreach (rows[i])
           histogram_access(rows[i] / 256, rows[i] % 256, 1'b1);
       stop_traffic();
+      count_window_sweep();
       check_histograms(1'b0);
     endtask
 
@@ -2545,7 +2608,7 @@
       events = count_events[k * 256 + row];
       at_risk = 0;
       foreach (events[i])
-        if (events[i].certain && events[i].cycle > answer + 3 && events[i].cycle <= rise)
+        if (events[i].certain && after_answer(events[i], answer) && events[i].cycle <= rise)
           at_risk++;
       check(at_risk > 0, $sformatf("no count of histogram %0d row %0d falls between the answer and the release", k,
                                    row));
@@ -2624,7 +2687,7 @@
       events = count_events[k * 256 + row];
       at_risk = 0;
       foreach (events[i])
-        if (events[i].certain && events[i].cycle > answer + 3)
+        if (events[i].certain && after_answer(events[i], answer))
           at_risk++;
       check(at_risk > 0, $sformatf("no count of histogram %0d row %0d follows the answer", k, row));
 
