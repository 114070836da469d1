--- a/tb/pnrc_tb.sv
+++ b/tb/pnrc_tb.sv
@@ -1,5 +1,15 @@
 `timescale 1ns/1ps
 
+// the design's lane-fault registers in the last core cycle, as the bound probe sampled them
+package pnrc_probe;
+  int samples;
+  logic core_reset_n;
+  logic phase_locked;
+  logic [11:0] raised;
+  logic [11:0] status;
+  logic [12:0] sticky;
+endpackage
+
 module pnrc_tb;
 
   import pnrc_pkg::*;
@@ -70,6 +80,11 @@
   int failures;
   int checks;
 
+  // lane faults against the model in every cycle
+  bit fault_check;
+  int fault_cycles;
+  int fault_events;
+
   // ports
   logic core_clk;
   logic core_rst_n;
@@ -380,6 +395,14 @@
     endtask
 
     task finish_run();
+      if (fault_check) begin
+        if (fault_cycles == 0) begin
+          failures++;
+          $display("BENCH FAIL cycle %0d: fault check: no cycle compared, the probe is not bound", cycle);
+        end
+        $display("fault check: %0d cycles compared, %0d lane events in the status register", fault_cycles,
+                 fault_events);
+      end
       $display("checks %0d failures %0d", checks, failures);
       if (failures == 0)
         $display("BENCH PASS");
@@ -4179,6 +4202,79 @@
 
   bench testbench = new;
 
+  // STICKY and the status register's lane faults against the model in every cycle after the first core
+  // reset. In the tests that plan every lane fault (exclude, relock) the model takes each event in the
+  // cycle that the bench planned, and in the others one cycle after the partition raised it. A frame
+  // error while the phase is unlocked comes from the partition in every test, because the bench does not
+  // plan RELOCK's spurious pulse and the pulse is not counted.
+  initial begin : fault_checker
+    string events [3] = '{"overflow", "underflow", "frame error"};
+    string fields [3] = '{"OVERFLOW", "UNDERFLOW", "FRAME_ERROR"};
+    int samples;
+    int c;
+    bit started;
+    bit planned;
+    logic reset_before;
+    logic [11:0] raised_before;
+    logic [11:0] status_model;
+    logic [12:0] sticky_model;
+    logic [12:0] planned_sets;
+    logic [12:0] clears;
+    fault_check = $test$plusargs("fault_check");
+    wait (settings_ready);
+    planned = test_name == "exclude" || test_name == "relock";
+    samples = 0;
+    started = 1'b0;
+    while (fault_check) begin
+      @(posedge core_clk);
+      if (pnrc_probe::samples == samples)
+        continue;
+      if (pnrc_probe::samples != samples + 1)
+        testbench.fail($sformatf("fault check: the probe missed %0d cycles", pnrc_probe::samples - samples - 1));
+      samples = pnrc_probe::samples;
+      c = cycle - 1;
+
+      // status register in cycle c
+      if (started) begin
+        status_model = raised_before;
+        if (planned) begin
+          planned_sets = sticky_sets.exists(c) ? sticky_sets[c] : 13'h0;
+          status_model[7:0] = planned_sets[7:0];
+          status_model[11:8] = planned_sets[11:8] | (pnrc_probe::phase_locked ? 4'h0 : raised_before[11:8]);
+        end
+        if (reset_before !== 1'b1)
+          status_model = 12'h0;
+        for (int i = 0; i < 12; i++) begin
+          if (pnrc_probe::status[i] === 1'b1)
+            fault_events++;
+          if (pnrc_probe::status[i] !== status_model[i] && failures < MAX_FAILURES)
+            testbench.fail($sformatf("fault check: cycle %0d lane %0d status register %s is %b, the model gives %b", c,
+                                     i % 4, events[i / 4], pnrc_probe::status[i], status_model[i]));
+          if (pnrc_probe::sticky[i] !== sticky_model[i] && failures < MAX_FAILURES)
+            testbench.fail($sformatf("fault check: cycle %0d lane %0d STICKY.%s is %b, the model gives %b", c, i % 4,
+                                     fields[i / 4], pnrc_probe::sticky[i], sticky_model[i]));
+        end
+        if (pnrc_probe::sticky[12] !== sticky_model[12] && failures < MAX_FAILURES)
+          testbench.fail($sformatf("fault check: cycle %0d STICKY.CORE_RESET_SEEN is %b, the model gives %b", c,
+                                   pnrc_probe::sticky[12], sticky_model[12]));
+        fault_cycles++;
+      end
+
+      // STICKY in cycle c + 1
+      if (pnrc_probe::core_reset_n !== 1'b1) begin
+        started = 1'b1;
+        sticky_model = STICKY_RESET;
+      end
+      else if (started) begin
+        clears = sticky_clears.exists(c) ? sticky_clears[c] : 13'h0;
+        sticky_model = sticky_next(sticky_model, clears, status_model[3:0], status_model[7:4], status_model[11:8],
+                                   pnrc_probe::phase_locked);
+      end
+      reset_before = pnrc_probe::core_reset_n;
+      raised_before = pnrc_probe::raised;
+    end
+  end
+
   // the class sets the drive_ values and this process copies them to the ports in the same time step.
   // under Verilator, a port written from a class task after a delay taken there does not wake the
   // combinational logic of a netlist behind it
--- /dev/null
+++ b/tb/pnrc_fault_probe.sv
@@ -0,0 +1,38 @@
+// the probe is bound into the top from a file of its own, because the testbench also runs on
+// netlists, where these names do not exist. Only the lane-fault check compiles it
+module pnrc_fault_probe (
+  input logic        core_clk,
+  input logic        core_reset_n,
+  input logic        phase_locked,
+  input logic [3:0]  sts_overflow,
+  input logic [3:0]  sts_underflow,
+  input logic [3:0]  sts_frame_error,
+  input logic [3:0]  overflow,
+  input logic [3:0]  underflow,
+  input logic [3:0]  frame_error,
+  input logic [12:0] sticky
+);
+
+  always @(negedge core_clk) begin
+    pnrc_probe::core_reset_n = core_reset_n;
+    pnrc_probe::phase_locked = phase_locked;
+    pnrc_probe::raised = {sts_frame_error, sts_underflow, sts_overflow};
+    pnrc_probe::status = {frame_error, underflow, overflow};
+    pnrc_probe::sticky = sticky;
+    pnrc_probe::samples++;
+  end
+
+endmodule
+
+bind pnrc_top pnrc_fault_probe u_fault_probe (
+  .core_clk        (core_clk),
+  .core_reset_n    (core_reset_n),
+  .phase_locked    (phase_locked),
+  .sts_overflow    (sts_overflow),
+  .sts_underflow   (sts_underflow),
+  .sts_frame_error (sts_frame_error),
+  .overflow        (overflow),
+  .underflow       (underflow),
+  .frame_error     (frame_error),
+  .sticky          (u_core_registers.sticky)
+);
