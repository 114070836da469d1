diff -ruN a/rtl/top/pnrc_bin_tracker.sv b/rtl/top/pnrc_bin_tracker.sv
--- a/rtl/top/pnrc_bin_tracker.sv
+++ b/rtl/top/pnrc_bin_tracker.sv
@@ -7,6 +7,7 @@
   input  logic [19:0] offset,
   input  logic [3:0]  wide,
   input  logic        herald_enable,
+  input  logic [3:0]  herald_mask,
   input  logic        phase_locked,
   output logic [23:0] herald_word,
   output logic [7:0]  bin_sequence,
@@ -147,7 +148,7 @@
   always_comb begin
     chosen = '0;
     for (int k = 3; k >= 0; k--) begin
-      hit[k] = (closing_codes[3*k +: 3] == 3'd2);
+      hit[k] = (closing_codes[3*k +: 3] == 3'd2) && !herald_mask[k];
       if (hit[k]) begin
         chosen = 2'(k);
       end
diff -ruN a/rtl/top/pnrc_core_registers.sv b/rtl/top/pnrc_core_registers.sv
--- a/rtl/top/pnrc_core_registers.sv
+++ b/rtl/top/pnrc_core_registers.sv
@@ -34,6 +34,7 @@
 
   output logic [3:0]  channel_enable,
   output logic        herald_enable,
+  output logic [3:0]  herald_mask,
   output logic [19:0] offset,
   output logic [3:0]  wide,
   output logic        switch_request,
@@ -81,6 +82,15 @@
     end
   end
 
+  // herald mask, which RELOCK leaves
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      herald_mask <= '0;
+    end else if (write && (request_index == CTRL) && !ctrl_refused) begin
+      herald_mask <= request_data[11:8];
+    end
+  end
+
   // offsets, gated per channel
   for (genvar k = 0; k < 4; k++) begin : g_offset
     logic       hit;
@@ -155,7 +165,7 @@
   // read
   always_comb begin
     case (request_index)
-      CTRL: read_data = {19'd0, herald_enable, channel_enable};
+      CTRL: read_data = {12'd0, herald_mask, 3'd0, herald_enable, channel_enable};
       STATUS: read_data = {12'd0, load_busy, switch_busy, epoch, phase_locked, cfg_valid, lane_up};
       STICKY: read_data = {11'd0, sticky};
       PHASE: read_data = {frame_seen, 1'b0, arrival[11:9], 1'b0, arrival[8:6], 1'b0, arrival[5:3], 1'b0, arrival[2:0], phase_locked, release_phase};
diff -ruN a/rtl/top/pnrc_top.sv b/rtl/top/pnrc_top.sv
--- a/rtl/top/pnrc_top.sv
+++ b/rtl/top/pnrc_top.sv
@@ -84,6 +84,7 @@
   logic [127:0] row;
   logic [3:0]   channel_enable;
   logic         herald_enable;
+  logic [3:0]   herald_mask;
   logic [19:0]  offset;
   logic [3:0]   wide;
   logic         switch_request;
@@ -258,6 +259,7 @@
     .delay_seen     (delay_seen),
     .channel_enable (channel_enable),
     .herald_enable  (herald_enable),
+    .herald_mask    (herald_mask),
     .offset         (offset),
     .wide           (wide),
     .switch_request (switch_request),
@@ -370,6 +372,7 @@
     .offset        (offset),
     .wide          (wide),
     .herald_enable (herald_enable),
+    .herald_mask   (herald_mask),
     .phase_locked  (phase_locked),
     .herald_word   (herald_word),
     .bin_sequence  (bin_sequence),
