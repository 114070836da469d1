--- a/rtl/chan/pnrc_elastic_buffer.sv
+++ b/rtl/chan/pnrc_elastic_buffer.sv
@@ -27,6 +27,10 @@
   // a running fclk resets its pointer and returns the zero through both synchronizers well within this hold
   localparam int RESET_CYCLES = 16;
   localparam int COUNT_W = $clog2(RESET_CYCLES);
+  // a running fclk moves the synchronized write pointer within eleven cycles of the arm and then
+  // every two or three cycles, so a longer wait means that the clock has stopped
+  localparam int ARM_CYCLES = 14;
+  localparam int STILL_CYCLES = 4;
 
   typedef enum logic [1:0] {
     LANE_RESET,
@@ -124,6 +128,10 @@
   logic [COUNT_W-1:0]   reset_count;
   logic                 fclk_rst_core_n;
   logic                 write_reset_seen;
+  logic [POINTER_W-1:0] write_gray_last;
+  logic                 write_moved;
+  logic [COUNT_W-1:0]   still_count;
+  logic                 stale_start;
   logic [POINTER_W:0]   read_pointer;
   logic [POINTER_W:0]   read_pointer_next;
   logic [ENTRY_W-1:0]   head_entry;
@@ -161,6 +169,7 @@
   assign head_entry = memory[read_pointer[INDEX_W:1]];
   assign head_beat = read_pointer[0] ? head_entry[ENTRY_W-1:BEAT_W] : head_entry[BEAT_W-1:0];
   assign head_frame = head_beat[BEAT_W-1];
+  assign write_moved = write_gray_core != write_gray_last;
   assign at_phase = frame_count == phase;
 
   // lane events
@@ -173,6 +182,7 @@
     deliver = 1'b0;
     underflow = 1'b0;
     frame_error = 1'b0;
+    stale_start = 1'b0;
 
     case (state)
       LANE_RESET: begin
@@ -183,14 +193,23 @@
         end
       end
 
+      // the first entry after a long wait may hold beats captured before the clock stopped, so the
+      // lane starts again and its write side is reset with the clock running
       LANE_ARM: begin
         if (write_gray_core != '0) begin
-          state_next = LANE_SEARCH;
+          if (still_count >= COUNT_W'(ARM_CYCLES)) begin
+            stale_start = 1'b1;
+          end else begin
+            state_next = LANE_SEARCH;
+          end
         end
       end
 
+      // a stopped write side would hand over its captured beats when its clock resumes
       LANE_SEARCH: begin
-        if (head_available) begin
+        if (!write_moved && still_count == COUNT_W'(STILL_CYCLES - 1)) begin
+          underflow = 1'b1;
+        end else if (head_available) begin
           if (!head_frame || !phase_valid) begin
             read_beat = 1'b1;
           end else if (at_phase) begin
@@ -214,7 +233,7 @@
     endcase
   end
 
-  assign restart_any = restart || unlock || overflow || underflow || frame_error;
+  assign restart_any = restart || unlock || overflow || underflow || frame_error || stale_start;
   assign read_pointer_next = read_pointer + 1'b1;
 
   always_ff @(posedge core_clk) begin
@@ -222,6 +241,8 @@
       state <= LANE_RESET;
       reset_count <= '0;
       write_reset_seen <= 1'b0;
+      still_count <= '0;
+      write_gray_last <= '0;
       read_pointer <= '0;
       read_gray <= '0;
       lane_reset_n <= 1'b0;
@@ -231,12 +252,14 @@
       frame_phase <= '0;
     end else begin
       overflow_last <= overflow_core;
+      write_gray_last <= write_gray_core;
       read_valid <= deliver && !restart_any;
 
       if (restart_any) begin
         state <= LANE_RESET;
         reset_count <= '0;
         write_reset_seen <= 1'b0;
+        still_count <= '0;
         read_pointer <= '0;
         read_gray <= '0;
         lane_reset_n <= 1'b0;
@@ -250,6 +273,12 @@
         if (state == LANE_RESET && !fclk_rst_core_n) begin
           write_reset_seen <= 1'b1;
         end
+        // core cycles in this state since the synchronized write pointer last moved
+        if (state_next != state || write_moved) begin
+          still_count <= '0;
+        end else if (still_count != '1) begin
+          still_count <= still_count + 1'b1;
+        end
         if (read_beat) begin
           read_pointer <= read_pointer_next;
           read_gray <= to_gray(read_pointer_next[POINTER_W:1]);
