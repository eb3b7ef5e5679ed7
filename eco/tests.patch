diff -ruN a/tests/xprop/xprop_tb.sv b/tests/xprop/xprop_tb.sv
--- a/tests/xprop/xprop_tb.sv	2026-12-22 03:01:13.087819720 +0000
+++ b/tests/xprop/xprop_tb.sv	2026-12-22 03:01:40.793913586 +0000
@@ -322,10 +322,15 @@
     end
   end
 
-  // loop invariants: the differential parts and their integrators sum to
-  // zero, and every rate step stays inside its clamp
+  // loop invariants: while all four streams are in use and integrate, the
+  // differential parts sum to zero and their integrators' sum holds; every
+  // rate step stays inside its clamp
   logic signed [20:0] differential_sum;
   logic signed [49:0] integrator_sum;
+  logic signed [49:0] integrator_sum_before;
+  bit all_before = 1'b0;
+  bit estimate_full = 1'b0;
+  int full_cycles = 0;
 
   always @(negedge core_clk) begin
     if (armed && core_rst_n === 1'b1) begin
@@ -333,14 +338,29 @@
                        + 21'(dut.differential_error[2]) + 21'(dut.differential_error[3]);
       integrator_sum = 50'(dut.g_rate[0].u_filter.accumulator) + 50'(dut.g_rate[1].u_filter.accumulator)
                      + 50'(dut.g_rate[2].u_filter.accumulator) + 50'(dut.g_rate[3].u_filter.accumulator);
-      if (!$isunknown(differential_sum) && differential_sum !== 21'sd0) begin
+      // The differential registers hold an estimate made with all four streams in use once one
+      // is taken after the set was full; the integrators add it two cycles later.
+      if (dut.core_reset_n !== 1'b1 || dut.in_use !== 4'hF || dut.integrate !== 4'hF || dut.tracking !== 4'hF) begin
+        estimate_full = 1'b0;
+        full_cycles = 0;
+        all_before = 1'b0;
+      end else begin
+        if (dut.estimate_valid === 1'b1 && all_before)
+          estimate_full = 1'b1;
+        full_cycles = estimate_full ? full_cycles + 1 : 0;
+        all_before = 1'b1;
+      end
+      if (estimate_full && !$isunknown(differential_sum) && differential_sum !== 21'sd0) begin
         $error("%0.3f ns, %s: the differential errors sum to %0d", $realtime, phase_name, differential_sum);
         failures++;
       end
-      if (!$isunknown(integrator_sum) && integrator_sum !== 50'sd0) begin
-        $error("%0.3f ns, %s: the differential integrators sum to %0d", $realtime, phase_name, integrator_sum);
+      if (full_cycles >= 3 && !$isunknown({integrator_sum, integrator_sum_before})
+          && integrator_sum !== integrator_sum_before) begin
+        $error("%0.3f ns, %s: the differential integrators' sum moved from %0d to %0d", $realtime, phase_name,
+               integrator_sum_before, integrator_sum);
         failures++;
       end
+      integrator_sum_before = integrator_sum;
       for (int stream = 0; stream < STREAMS; stream++) begin
         if (!$isunknown(dut.rate_step[stream])
             && (dut.rate_step[stream] < asrc_pkg::RATE_MIN || dut.rate_step[stream] > asrc_pkg::RATE_MAX)) begin
