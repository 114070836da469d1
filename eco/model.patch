--- a/model/pnrc_model.sv
+++ b/model/pnrc_model.sv
@@ -156,12 +156,13 @@
     return sbin & 7;
   endfunction
 
-  function automatic logic [23:0] herald(int sequence_number, int codes [4]);
+  // a masked channel keeps its class code but can neither set hit nor be chosen
+  function automatic logic [23:0] herald(int sequence_number, int codes [4], logic [3:0] mask = 4'h0);
     logic [23:0] word;
     int chosen;
     chosen = -1;
     for (int k = 3; k >= 0; k--)
-      if (codes[k] == 2)
+      if (codes[k] == 2 && !mask[k])
         chosen = k;
     word = '0;
     word[23] = 1'b1;
@@ -173,6 +174,26 @@
     return word;
   endfunction
 
+  // CTRL fields: CHAN_EN, HERALD_EN and HERALD_MASK
+  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0F1F;
+
+  // the mask of an accepted CTRL write whose AW/W handshake begins core cycle a is held from cycle a + 3, and the
+  // herald word driven in cycle c is decided with the mask held in cycle c - 1
+  localparam int CTRL_TO_MASK = 3;
+  localparam int MASK_TO_HERALD = 1;
+
+  // a refused write changes no field, the mask included
+  function automatic logic [31:0] ctrl_write(logic [31:0] ctrl, logic [31:0] data, logic [3:0] cfg_valid,
+                                             bit phase_locked, output bit refused);
+    refused = ((data[3:0] & ~cfg_valid) != 4'h0) || (data[4] && !phase_locked);
+    return refused ? ctrl : (data & CTRL_FIELDS);
+  endfunction
+
+  // RELOCK clears HERALD_EN and leaves the mask
+  function automatic logic [31:0] ctrl_relock(logic [31:0] ctrl);
+    return ctrl & ~32'h10;
+  endfunction
+
   // samples of one lane, indexed from the first beat the bench drives
   class lane_stream;
 
