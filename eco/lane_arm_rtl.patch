--- a/rtl/chan/pnrc_elastic_buffer.sv
+++ b/rtl/chan/pnrc_elastic_buffer.sv
@@ -122,6 +122,8 @@
   lane_state_t          state;
   lane_state_t          state_next;
   logic [COUNT_W-1:0]   reset_count;
+  logic                 fclk_rst_core_n;
+  logic                 write_reset_seen;
   logic [POINTER_W:0]   read_pointer;
   logic [POINTER_W:0]   read_pointer_next;
   logic [ENTRY_W-1:0]   head_entry;
@@ -146,6 +148,13 @@
     .sync_out (overflow_core)
   );
 
+  // write side's reset into core_clk
+  pnrc_sync #(.WIDTH(1)) u_write_reset_sync (
+    .clk      (core_clk),
+    .async_in (fclk_rst_n),
+    .sync_out (fclk_rst_core_n)
+  );
+
   // entries are read in core_clk only once the synchronized write pointer shows them written
   assign write_pointer_core = to_binary(write_gray_core);
   assign head_available = read_pointer[POINTER_W:1] != write_pointer_core;
@@ -167,7 +176,9 @@
 
     case (state)
       LANE_RESET: begin
-        if (reset_count == COUNT_W'(RESET_CYCLES - 1) && write_gray_core == '0) begin
+        // a zero counts only after the write side has been seen in reset during this hold, since a
+        // stopped or resuming fclk can leave a zero that no reset wrote
+        if (reset_count == COUNT_W'(RESET_CYCLES - 1) && write_reset_seen && write_gray_core == '0) begin
           state_next = LANE_ARM;
         end
       end
@@ -210,6 +221,7 @@
     if (!core_rst_n) begin
       state <= LANE_RESET;
       reset_count <= '0;
+      write_reset_seen <= 1'b0;
       read_pointer <= '0;
       read_gray <= '0;
       lane_reset_n <= 1'b0;
@@ -224,6 +236,7 @@
       if (restart_any) begin
         state <= LANE_RESET;
         reset_count <= '0;
+        write_reset_seen <= 1'b0;
         read_pointer <= '0;
         read_gray <= '0;
         lane_reset_n <= 1'b0;
@@ -234,6 +247,9 @@
         if (state == LANE_RESET && reset_count != COUNT_W'(RESET_CYCLES - 1)) begin
           reset_count <= reset_count + 1'b1;
         end
+        if (state == LANE_RESET && !fclk_rst_core_n) begin
+          write_reset_seen <= 1'b1;
+        end
         if (read_beat) begin
           read_pointer <= read_pointer_next;
           read_gray <= to_gray(read_pointer_next[POINTER_W:1]);
