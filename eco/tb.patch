--- a/tb/pnrc_tb.sv
+++ b/tb/pnrc_tb.sv
@@ -47,6 +47,9 @@
   localparam int SET_EXACT = 53;
   localparam int SET_SIGNED = 38;
 
+  // boundary rows only, which class the pulses of set A by their photon number
+  localparam int SET_SINGLE = 21;
+
   // run settings
   string test_name;
   int unsigned seed;
@@ -174,6 +177,8 @@
     int hypotheses;
     bit optional;
     int bin;
+    int sequence_number;
+    int codes [4];
   } herald_expect_t;
 
   herald_expect_t herald_expect [int][$];
@@ -183,6 +188,13 @@
   int heralds_checked;
   int heralds_valid;
 
+  // herald mask as the design holds it, by the first cycle of each value
+  logic [3:0] mask_since [int];
+  bit [15:0] masks_deciding;
+  bit [7:0] mask_offsets_hit;
+  int ctrl_handshake;
+  bit ctrl_accepts;
+
   // AXI4-Lite master
   bit axi_busy;
   int axi_accept_cycle;
@@ -382,9 +394,19 @@
       return marker_count++;
     endfunction
 
+    function logic [3:0] mask_held(int at);
+      logic [3:0] mask;
+      mask = 4'h0;
+      foreach (mask_since[from])
+        if (from <= at)
+          mask = mask_since[from];
+      return mask;
+    endfunction
+
     task observe_herald(int now, logic [23:0] word);
       int matched;
       bit listed;
+      logic [3:0] mask;
       herald_expect_t entries [$];
       if ($isunknown(word)) begin
         if (core_rst_n === 1'b1 && herald_zero_strict)
@@ -401,6 +423,14 @@
       end
       matched = 0;
       entries = herald_expect[now];
+
+      // the word is decided with the mask held in the cycle before
+      mask = mask_held(now - MASK_TO_HERALD);
+      foreach (entries[i]) begin
+        entries[i].word = herald(entries[i].sequence_number, entries[i].codes, mask);
+        if (mask != 4'h0 && entries[i].word != herald(entries[i].sequence_number, entries[i].codes))
+          masks_deciding[mask] = 1'b1;
+      end
       herald_seen[entries[0].bin] = word;
       foreach (entries[i]) begin
         herald_expect_t entry;
@@ -494,6 +524,13 @@
         ctl_drive_point();
       end
       axi_accept_cycle = cycle;
+
+      // the mask is taken at the handshake edge, which follows the cycle in which awready was seen
+      if (address == CTRL && !axi_abandon) begin
+        ctrl_handshake = cycle + 1;
+        if (ctrl_accepts)
+          mask_since[ctrl_handshake + CTRL_TO_MASK] = value[11:8];
+      end
       ctl_drive_point();
       drive_s_axi_awvalid = 1'b0;
       drive_s_axi_wvalid = 1'b0;
@@ -603,7 +640,9 @@
       logic [1:0] response;
       bit answered;
       axi_lock();
+      ctrl_accepts = (address == CTRL) && (expected == OKAY);
       axi_write_word(address, value, strobe, response, answered);
+      ctrl_accepts = 1'b0;
       axi_unlock();
       check(answered && response === expected,
             $sformatf("write %h to %h: response %b, expected %b", value, address, response, expected));
@@ -979,6 +1018,12 @@
         base[2] = 32767;
         base[3] = 32767;
       end
+      if (set == SET_SINGLE) begin
+        base[0] = 12;
+        base[1] = 120;
+        base[2] = 210;
+        base[3] = 300;
+      end
       if (set == SET_SIGNED) begin
         base[0] = -900;
         base[1] = -800;
@@ -1099,6 +1144,8 @@
     function void expect_bin(int b, int hypotheses, bit optional);
       herald_expect_t entry;
       entry.word = herald(time_bins[b].sequence_number, time_bins[b].code);
+      entry.sequence_number = time_bins[b].sequence_number;
+      entry.codes = time_bins[b].code;
       entry.hypotheses = hypotheses;
       entry.optional = optional;
       entry.bin = b;
@@ -1140,6 +1187,7 @@
         1: return (b % 2 == 0) ? 1 : 4;
         3: return (k == 1) ? 2 : 0;
         4: return 1;
+        5: return ((time_bins.size() % 16) & (1 << k)) ? 1 : 2;
         2: return random_range(0, 4);
         default: return random_range(1, 4);
       endcase
@@ -1269,6 +1317,7 @@
 
     task reset_core_model();
       ctrl_value = '0;
+      mask_since.delete();
       epoch = 1'b0;
       cfg_valid = '0;
       marker_count = 0;
@@ -1354,14 +1403,14 @@
         if (write_memories || !bank_written[k][{~epoch, 6'd20}])
           write_bank(k, SET_A, ~epoch);
       quiet_switch();
-      ctrl_value = 32'(lanes_enabled);
+      ctrl_value = (ctrl_value & 32'h0000_0F00) | 32'(lanes_enabled);
       write_register(CTRL, ctrl_value);
       wait_status(8, 1'b1);
       read_expect(STATUS, 32'h0000_0100 | 32'(lanes_enabled), 32'h0000_010F);
       calibrate();
       if (write_memories)
         clear_histograms();
-      ctrl_value = 32'h10 | 32'(lanes_enabled);
+      ctrl_value = (ctrl_value & 32'h0000_0F00) | 32'h10 | 32'(lanes_enabled);
       write_register(CTRL, ctrl_value);
       heralds_on = 1'b1;
     endtask
@@ -2779,6 +2828,8 @@
           codes = time_bins[b].code;
           codes[k] = 0;
           alternative.word = herald(time_bins[b].sequence_number, codes);
+          alternative.sequence_number = time_bins[b].sequence_number;
+          alternative.codes = codes;
           alternative.hypotheses = -1;
           alternative.optional = 1'b0;
           alternative.bin = b;
@@ -3100,6 +3151,151 @@
       check_histograms(1'b0);
     endtask
 
+    // a CTRL write answered as the model has it, and read back
+    task write_ctrl(logic [31:0] value, bit locked);
+      bit refused;
+      logic [31:0] after;
+      after = ctrl_write(ctrl_value, value, cfg_valid, locked, refused);
+      write_expect(CTRL, value, refused ? SLVERR : OKAY);
+      ctrl_value = after;
+      read_expect(CTRL, ctrl_value);
+    endtask
+
+    task write_mask(logic [3:0] mask, bit locked = 1'b1);
+      write_ctrl((ctrl_value & ~32'h0000_0F00) | (32'(mask) << 8), locked);
+    endtask
+
+    // a mask write placed so that a bin's herald comes d cycles after the first herald that uses the new mask
+    task mask_write_near(int d, logic [3:0] mask);
+      int first;
+      int target;
+      int handshake;
+      int seen;
+      first = cycle + 40;
+      if (next_marker > first)
+        first = next_marker;
+
+      // handshakes fall on ctl_clk edges, which are the even core cycles
+      if ((herald_cycle_of(first + 24) - d) % 2 != 0)
+        next_marker = first + 1;
+      plan_traffic(6, 8, 0.0);
+      settle_bins(time_bins.size() - 1);
+      target = time_bins[time_bins.size() - 3].herald_cycle;
+      handshake = target - d - CTRL_TO_MASK - MASK_TO_HERALD;
+      wait_cycle(handshake - 5);
+      write_mask(mask);
+      check(ctrl_handshake == handshake, $sformatf("mask write taken at the edge of cycle %0d, planned for %0d",
+                                                   ctrl_handshake, handshake));
+      seen = target - ctrl_handshake - CTRL_TO_MASK - MASK_TO_HERALD;
+      if (seen >= -4 && seen < 4)
+        mask_offsets_hit[seen + 4] = 1'b1;
+      $display("mask %b taken at the edge of cycle %0d, %0d cycles from its first herald to the herald of cycle %0d",
+               mask, ctrl_handshake, seen, target);
+      wait_cycle(time_bins[time_bins.size() - 1].herald_cycle + 4);
+    endtask
+
+    // both banks class a pulse of set A by its photon number, so that single photons give n = 1
+    task single_photon_banks();
+      bit histogram [256];
+      bit boundary [64];
+      rows_of(SET_A, histogram, boundary);
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int k = 0; k < 4; k++)
+          for (int abin = 0; abin < 64; abin++)
+            if (boundary[abin])
+              write_boundary(k, {~epoch, 6'(abin)}, boundary_of(SET_SINGLE, abin));
+        quiet_switch();
+      end
+    endtask
+
+    // herald mask under the sustained workload
+    task test_mask();
+      start_up(1'b1);
+      herald_zero_strict = 1'b1;
+      single_photon_banks();
+
+      // every mask, written while HERALD_EN is set, over bins that give n = 1 on each set of channels in turn
+      photon_pattern = 5;
+      traffic_on = 1'b1;
+      for (int mask = 1; mask <= 16; mask++) begin
+        write_mask(4'(mask));
+        wait_cycles(136);
+      end
+      stop_traffic();
+      check(masks_deciding == 16'hFFFE, $sformatf("only the masks %b decided a herald", masks_deciding));
+
+      // a write in each core cycle around the first herald that uses it, every word changed by it
+      photon_pattern = 4;
+      mask_offsets_hit = '0;
+      for (int d = -4; d < 4; d++)
+        mask_write_near(d, ((d + 4) % 2 == 1) ? 4'h0 : 4'hF >> (3 - (d + 4) / 2));
+      check(mask_offsets_hit == 8'hFF, $sformatf("mask writes reached herald offsets %b only", mask_offsets_hit));
+
+      // a write with every channel idle, no marker and no memory access
+      wait_cycles(64);
+      write_mask(4'b0011);
+      wait_cycles(16);
+      run_traffic(8);
+      check_histograms(1'b0);
+    endtask
+
+    // herald mask across resets, RELOCK and refused writes
+    task test_mask_resets();
+      start_up(1'b1);
+      herald_zero_strict = 1'b1;
+      single_photon_banks();
+      photon_pattern = 5;
+
+      // ctl reset alone in traffic leaves the mask
+      write_mask(4'b0101);
+      for (int offset = 0; offset < 3; offset++)
+        ctl_reset_in_traffic(offset, 2 * offset + 3);
+      traffic_on = 1'b1;
+      wait_cycles(136);
+      stop_traffic();
+
+      // RELOCK clears HERALD_EN and leaves the mask, and HERALD_EN is refused until the phase locks again
+      write_register(COMMAND, 32'h4);
+      ctrl_value = ctrl_relock(ctrl_value);
+      heralds_on = 1'b0;
+      write_ctrl(32'h0000_0A1F, 1'b0);
+
+      // the mask alone while HERALD_EN is clear
+      write_mask(4'b1010, 1'b0);
+      wait_status(8, 1'b1);
+      wait_status(3, 1'b1);
+      calibrate();
+      herald_enable(1'b1);
+      traffic_on = 1'b1;
+      wait_cycles(136);
+      stop_traffic();
+
+      // core reset alone clears the mask
+      herald_zero_strict = 1'b0;
+      access_across_reset(0, 3, 1'b1, 1'b0);
+      wait_cycles(40);
+      forget_traffic();
+      herald_zero_strict = 1'b1;
+      reset_core_model();
+      check_after_core_reset();
+
+      // CHAN_EN refused before the first switch and HERALD_EN before the lock, the mask left clear
+      write_ctrl(32'h0000_0301, 1'b0);
+      write_ctrl(32'h0000_0310, 1'b0);
+
+      // a mask written with every channel disabled holds through start-up
+      write_mask(4'b0011, 1'b0);
+      for (int k = 0; k < 4; k++)
+        models[k].restart(4 * (cycle + 8));
+      start_up(1'b0);
+      traffic_on = 1'b1;
+      wait_cycles(136);
+      stop_traffic();
+      write_register(STICKY, 32'hFFFF_FFFF);
+      read_expect(CTRL, ctrl_value);
+      check_histograms(1'b0);
+    endtask
+
   endclass
 
   bench testbench = new;
@@ -3265,7 +3461,7 @@
     measure_first_cycle = -1;
     hypotheses_alive = -1;
     settings_ready = 1'b1;
-    if (test_name == "resets")
+    if (test_name == "resets" || test_name == "mask_resets")
       testbench.random_start(400);
     testbench.apply_reset();
     case (test_name)
@@ -3277,6 +3473,8 @@
       "resets": testbench.test_resets();
       "fclk_stop": testbench.test_fclk_stop();
       "lanes": testbench.test_lanes();
+      "mask": testbench.test_mask();
+      "mask_resets": testbench.test_mask_resets();
       default: testbench.fail($sformatf("no test named %s", test_name));
     endcase
     testbench.finish_run();
