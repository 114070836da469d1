--- a/model/pnrc_model.sv
+++ b/model/pnrc_model.sv
@@ -194,6 +194,27 @@
     return ctrl & ~32'h10;
   endfunction
 
+  // CORE_RESET_SEEN alone
+  localparam logic [12:0] STICKY_RESET = 13'h1000;
+
+  // a lane event that the partition raises in cycle e is in the top's status register in cycle e + 2 and in
+  // STICKY from cycle e + 3. A STICKY write whose AW/W handshake begins core cycle a clears from cycle a + 3
+  localparam int EVENT_TO_STATUS = 2;
+  localparam int STATUS_TO_STICKY = 1;
+  localparam int STICKY_CLEAR = 3;
+
+  // an event wins over a clear in the same cycle, and a frame error counts only while the release phase is locked
+  function automatic logic [12:0] sticky_next(logic [12:0] sticky, logic [12:0] clear, logic [3:0] overflow,
+                                              logic [3:0] underflow, logic [3:0] frame_error, bit phase_locked);
+    return (sticky & ~clear) | {1'b0, frame_error & {4{phase_locked}}, underflow, overflow};
+  endfunction
+
+  // a lane fault takes its channel out of the choice as the mask bit does. The status register's frame error
+  // counts from the cycle before STICKY holds it, and CORE_RESET_SEEN excludes nothing
+  function automatic logic [3:0] lane_fault(logic [12:0] sticky, logic [3:0] frame_error, bit phase_locked);
+    return sticky[3:0] | sticky[7:4] | sticky[11:8] | (frame_error & {4{phase_locked}});
+  endfunction
+
   // samples of one lane, indexed from the first beat the bench drives
   class lane_stream;
 
@@ -220,6 +241,11 @@
     int locked_until;
     int previous;
 
+    // a restart to come, after which the edges up to cut_edge still give results and the new stream starts at
+    // sample cut_resume
+    int cut_edge;
+    int cut_resume;
+
     function new(int channel, lane_stream stream);
       this.channel = channel;
       this.stream = stream;
@@ -236,6 +262,8 @@
       twin.armed_from = armed_from;
       twin.locked_until = locked_until;
       twin.previous = previous;
+      twin.cut_edge = cut_edge;
+      twin.cut_resume = cut_resume;
       return twin;
     endfunction
 
@@ -244,6 +272,12 @@
       armed_from = first + TAPS + 8;
       locked_until = -1;
       previous = 0;
+      cut_edge = -1;
+    endfunction
+
+    function void restart_after(int last_edge, int first);
+      cut_edge = last_edge;
+      cut_resume = first;
     endfunction
 
     function bit epoch_of_group(int group);
@@ -256,6 +290,16 @@
     endfunction
 
     function void advance(int last, ref result_t results [$]);
+      if (cut_edge >= 0 && last > cut_edge) begin
+        int first;
+        first = cut_resume;
+        search(cut_edge, results);
+        restart(first);
+      end
+      search(last, results);
+    endfunction
+
+    function void search(int last, ref result_t results [$]);
       for (int n = next_sample; n <= last; n++) begin
         chan_config_t cfg;
         int y;
