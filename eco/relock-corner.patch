diff -ru a/tb/asrc_tb_faults.svh b/tb/asrc_tb_faults.svh
--- a/tb/asrc_tb_faults.svh
+++ b/tb/asrc_tb_faults.svh
@@ -3,6 +3,9 @@
   localparam real FAULT_STEP = 0.02;
   localparam int FAULT_CYCLES = 8000;
   localparam int RELOCK_CYCLES = 20000;
+  localparam int RELOCK_FAULT_CYCLES = 10000;
+  localparam int RELOCK_WATCH_CYCLES = 30000;
+  localparam int ACQUIRE_CYCLES = 4096;
   localparam int JUDGED_CYCLES = 2500;
   localparam int SLIP_POLLS = 16;
   localparam int GAP_SAMPLES = 200;
@@ -26,6 +29,9 @@
   real aligned_window_spread = 0.0;
   real aligned_output_spread = 0.0;
 
+  // A run may watch past the relock bound, so that a late relock still gives its figure.
+  int relock_watch_cycles = RELOCK_CYCLES;
+
   function automatic string miss_text(input miss_t kind, input int s);
     string state;
     state = ever_faulted[s] ? "after its relock" : "with no fault on it";
@@ -117,6 +123,7 @@
     real judged_end_ns;
     real recovered_ns;
     int relapses;
+    bit late;
     logic [3:0] others;
     logic [31:0] slip;
     label = $sformatf("%s on stream %0d", fault_name(kind), s);
@@ -156,7 +163,9 @@
       adc_period_ns[s] = SAMPLE_NS / (1.0 + adc_ppm[s] * 1.0e-6);
     return_ns = $realtime;
     relocked_ns = -1.0;
-    while (relocked_ns < 0.0 && cycles_since(return_ns) <= RELOCK_CYCLES) begin
+    late = 1'b0;
+    while (relocked_ns < 0.0 && cycles_since(return_ns) <= relock_watch_cycles) begin
+      late = cycles_since(return_ns) > RELOCK_CYCLES;
       fault_poll(label);
       if (shown_out[s] && out_ns < 0.0)
         out_ns = $realtime;
@@ -167,11 +176,14 @@
       fail($sformatf("%s: STATUS never showed stream %0d out of use", label, s));
     if (relocked_ns < 0.0) begin
       fail($sformatf("%s: stream %0d not locked within %0d cycles of its converter's return (STATUS %h)", label, s,
-                     RELOCK_CYCLES, last_status));
+                     relock_watch_cycles, last_status));
       relock_list = add_figure(relock_list, "none");
     end else begin
       $display("LOCK %s: stream %0d out of use %0.0f cycles after the start, locked %0.0f cycles after its converter's return",
                label, s, (out_ns - start_ns) / core_period_ns, cycles_since(return_ns));
+      if (late)
+        fail($sformatf("%s: stream %0d locked %0.0f cycles after its converter's return, bound %0d", label, s,
+                       (relocked_ns - return_ns) / core_period_ns, RELOCK_CYCLES));
       relock_list = add_figure(relock_list, $sformatf("%0.0f", (relocked_ns - return_ns) / core_period_ns));
       fault_poll(label);
       if (last_status[4 + s] !== 1'b1 || last_status[9 + s] !== 1'b1)
@@ -207,9 +219,10 @@
     bounds_list = add_figure(bounds_list, recovered_ns < 0.0 ? "none" : $sformatf("%0.0f", (recovered_ns - return_ns) / core_period_ns));
   endtask
 
-  // Converter steps beyond the fill range and a stopped clock on one stream, or the slips run's
-  // full slip at the instants that took all four streams out of lock in release 1.0.1. No
-  // register is written after the bring-up, and no converter is reset.
+  // Converter steps beyond the fill range and a stopped clock on one stream, the slips run's
+  // full slip at the instants that took all four streams out of lock in release 1.0.1, or one
+  // long step at the corner where the reference model relocked late. No register is written
+  // after the bring-up, and no converter is reset.
   task automatic run_faults();
     string fault_case;
     string label;
@@ -263,6 +276,27 @@
       for (int k = 0; k < 3; k++)
         run_fault(s, fault_kind_t'((first + k) % 3), $realtime, $realtime + FAULT_CYCLES * core_period_ns, -1.0, settled_ns,
                   done_ns);
+    end else if (fault_case == "relock" && s >= 0 && s < STREAMS && (first == FAULT_FAST || first == FAULT_SLOW)) begin
+      label = $sformatf("faults +case=relock +stream=%0d +start=%0d +first=%s", s, start_cycles, first_kind);
+      symbol_ns = NOMINAL_SYMBOL_NS / (1.0 - 100.0e-6);
+      set_converters(-200.0, -200.0, -200.0, -200.0);
+      set_paths(0.1, 0.35, 0.6, 0.85);
+      bring_up(32'hFA17_0000 + 32'(s), 8.0, label, locked_ns);
+      settled_ns = settled_from(locked_ns, core_release_ns);
+      first_ns = core_release_ns + start_cycles * core_period_ns;
+      fault_watch(first_ns - 1000.0, label);
+      report_alignment(label);
+      fault_watch(first_ns, label);
+
+      // the fault must come after acquisition has ended, or it faults no stream
+      for (int t = 0; t < STREAMS; t++)
+        if (locked_since_ns[t] < 0.0 || cycles_since(locked_since_ns[t]) < ACQUIRE_CYCLES)
+          fail($sformatf("%s: stream %0d locked for only %0.0f cycles when the fault starts, acquisition needs %0d", label,
+                         t, locked_since_ns[t] < 0.0 ? 0.0 : cycles_since(locked_since_ns[t]), ACQUIRE_CYCLES));
+      check_timing(settled_ns, first_ns, 4'hF, 1'b1, {label, ", before the fault"});
+      relock_watch_cycles = RELOCK_WATCH_CYCLES;
+      run_fault(s, fault_kind_t'(first), $realtime, $realtime + RELOCK_FAULT_CYCLES * core_period_ns, -1.0, settled_ns,
+                done_ns);
     end else begin
       fail($sformatf("faults: no case %s with stream %0d and first fault %s", fault_case, s, first_kind));
       return;
