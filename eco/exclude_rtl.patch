diff -ruN a/rtl/top/pnrc_core_registers.sv b/rtl/top/pnrc_core_registers.sv
--- a/rtl/top/pnrc_core_registers.sv
+++ b/rtl/top/pnrc_core_registers.sv
@@ -35,6 +35,7 @@
   output logic [3:0]  channel_enable,
   output logic        herald_enable,
   output logic [3:0]  herald_mask,
+  output logic [3:0]  herald_exclude,
   output logic [19:0] offset,
   output logic [3:0]  wide,
   output logic        switch_request,
@@ -58,6 +59,8 @@
   logic        switch_refused;
   logic        command_refused;
   logic [12:0] sticky;
+  logic [3:0]  frame_counted;
+  logic [3:0]  lane_fault;
   logic [23:0] read_data;
 
   assign write = request && request_write;
@@ -123,17 +126,28 @@
     assign wide[k] = channel_wide;
   end
 
+  // a frame error counts only while the release phase is locked: RELOCK clears
+  // the phase as it restarts the lanes, and a lane still running then compares
+  // its frame beat with phase 0
+  assign frame_counted = frame_error & {4{phase_locked}};
+
   // sticky events, set wins over clear
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
       sticky <= 13'h1000;
     end else if (write && (request_index == STICKY)) begin
-      sticky <= (sticky & ~request_data[12:0]) | {1'b0, frame_error, underflow, overflow};
+      sticky <= (sticky & ~request_data[12:0]) | {1'b0, frame_counted, underflow, overflow};
     end else begin
-      sticky <= sticky | {1'b0, frame_error, underflow, overflow};
+      sticky <= sticky | {1'b0, frame_counted, underflow, overflow};
     end
   end
 
+  // lane-fault exclusion: a channel with a sticky lane bit, or with a counted
+  // frame error in the status register a cycle before STICKY holds it, is out
+  // of the herald choice as with its mask bit; CORE_RESET_SEEN excludes nothing
+  assign lane_fault = sticky[3:0] | sticky[7:4] | sticky[11:8] | frame_counted;
+  assign herald_exclude = herald_mask | lane_fault;
+
   // commands
   assign load_request = write && (request_index == COMMAND) && request_data[1] && !load_refused;
   assign switch_request = write && (request_index == COMMAND) && request_data[0] && !switch_refused;
diff -ruN a/rtl/top/pnrc_top.sv b/rtl/top/pnrc_top.sv
--- a/rtl/top/pnrc_top.sv
+++ b/rtl/top/pnrc_top.sv
@@ -85,6 +85,7 @@
   logic [3:0]   channel_enable;
   logic         herald_enable;
   logic [3:0]   herald_mask;
+  logic [3:0]   herald_exclude;
   logic [19:0]  offset;
   logic [3:0]   wide;
   logic         switch_request;
@@ -260,6 +261,7 @@
     .channel_enable (channel_enable),
     .herald_enable  (herald_enable),
     .herald_mask    (herald_mask),
+    .herald_exclude (herald_exclude),
     .offset         (offset),
     .wide           (wide),
     .switch_request (switch_request),
@@ -372,7 +374,7 @@
     .offset        (offset),
     .wide          (wide),
     .herald_enable (herald_enable),
-    .herald_mask   (herald_mask),
+    .herald_mask   (herald_exclude),
     .phase_locked  (phase_locked),
     .herald_word   (herald_word),
     .bin_sequence  (bin_sequence),
