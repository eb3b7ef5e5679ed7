diff -ruN a/tb/asrc_loop_checks.sv b/tb/asrc_loop_checks.sv
--- a/tb/asrc_loop_checks.sv	2026-12-22 01:29:31.596498084 +0000
+++ b/tb/asrc_loop_checks.sv	2026-12-22 02:11:49.960184752 +0000
@@ -22,6 +22,14 @@
   input logic             estimate_valid,
   input logic [17:0]      common,
   input logic [3:0][18:0] differential,
+  // streams in use, streams whose own error enters their differential part, integrators that run,
+  // and steered streams, as the estimator, the loop filters and the rate-step output registers
+  // take them
+  input logic [3:0]       in_use,
+  input logic [3:0]       own_error,
+  input logic [3:0]       integrate,
+  input logic [3:0]       steer_down,
+  input logic [3:0]       steer_up,
   // partition output registers, and the top's output registers at the partition ports
   input logic [3:0][11:0] part_out_i,
   input logic [3:0][11:0] part_out_q,
@@ -139,6 +147,8 @@
   logic [3:0]       last_out_symbol;
   logic [3:0][31:0] last_fill_rate_step;
   logic [3:0][31:0] last_part_rate_step;
+  logic [3:0]       last_steer_down;
+  logic [3:0]       last_steer_up;
   logic             last_gen_strobe;
   logic             last_gen_strobe_symbol;
   logic [15:0]      last_gen_strobe_offset;
@@ -158,6 +168,12 @@
   bit     est_valid;
   longint est_common;
   longint est_differential [STREAMS];
+  logic [3:0] est_in_use;
+  bit     est_full;
+  bit     diff_full;
+  bit     shifted_full;
+  bit     rebase;
+  longint integrator_sum;
   // loop filters, 0 to 3 differential and 4 common: shifted products (stage 1), outputs (stage 2)
   longint filter_p_shifted [STREAMS + 1];
   longint filter_i_shifted [STREAMS + 1];
@@ -196,6 +212,12 @@
     end
     est_valid = 1'b0;
     est_common = 0;
+    est_in_use = 4'hF;
+    est_full = 1'b1;
+    diff_full = 1'b1;
+    shifted_full = 1'b1;
+    rebase = 1'b0;
+    integrator_sum = 0;
     for (int filter = 0; filter <= STREAMS; filter++) begin
       filter_p_shifted[filter] = 0;
       filter_i_shifted[filter] = 0;
@@ -215,10 +237,11 @@
 
   // a loop filter: gain is mantissa[3:0] times 2^(shift[8:4] - 16)
   task automatic advance_filter(input int filter, input int width, input longint error, input logic [8:0] gain_p,
-                                input logic [8:0] gain_i, input bit input_valid);
+                                input logic [8:0] gain_i, input bit input_valid, input bit integrating);
     if (filter_shifted_valid[filter]) begin
       filter_proportional[filter] = sx(64'(filter_p_shifted[filter] >>> 16), width + 20);
-      filter_accumulator[filter] = sx(64'(filter_accumulator[filter] + filter_i_shifted[filter]), 48);
+      if (integrating)
+        filter_accumulator[filter] = sx(64'(filter_accumulator[filter] + filter_i_shifted[filter]), 48);
       filter_integral[filter] = filter_accumulator[filter] >>> 16;
     end
     filter_shifted_valid[filter] = input_valid;
@@ -257,24 +280,30 @@
     end else if (armed) begin
       cycles++;
 
-      // S2: the differential parts are formed as four times each error minus the sum
+      // S2: the differential parts of the streams in use sum to zero
       if (!$isunknown(differential)) begin
         sum = 0;
         for (int stream = 0; stream < STREAMS; stream++)
-          sum += sx(64'(differential[stream]), 19);
+          if (est_in_use[stream])
+            sum += sx(64'(differential[stream]), 19);
         if (sum != 0)
-          fail(S2, $sformatf("the differential parts %0d, %0d, %0d, %0d sum to %0d", sx(64'(differential[0]), 19),
-                             sx(64'(differential[1]), 19), sx(64'(differential[2]), 19), sx(64'(differential[3]), 19), sum));
+          fail(S2, $sformatf("the differential parts %0d, %0d, %0d, %0d of streams %b in use sum to %0d", sx(64'(differential[0]), 19),
+                             sx(64'(differential[1]), 19), sx(64'(differential[2]), 19), sx(64'(differential[3]), 19),
+                             est_in_use, sum));
       end
 
-      // L3: one integral gain for the four full-width integrators
+      // L3: one integral gain for the four full-width integrators, so their sum holds while every
+      // stream is in use and integrates
       if (!$isunknown(diff_accumulator)) begin
         sum = 0;
         for (int stream = 0; stream < STREAMS; stream++)
           sum += sx(64'(diff_accumulator[stream]), 48);
-        if (sum != 0)
-          fail(L3, $sformatf("the differential integrators %0d, %0d, %0d, %0d sum to %0d", sx(64'(diff_accumulator[0]), 48),
-                             sx(64'(diff_accumulator[1]), 48), sx(64'(diff_accumulator[2]), 48), sx(64'(diff_accumulator[3]), 48), sum));
+        if (rebase)
+          integrator_sum = sum;
+        else if (sum != integrator_sum)
+          fail(L3, $sformatf("the differential integrators %0d, %0d, %0d, %0d sum to %0d, and to %0d before with every stream in use",
+                             sx(64'(diff_accumulator[0]), 48), sx(64'(diff_accumulator[1]), 48), sx(64'(diff_accumulator[2]), 48),
+                             sx(64'(diff_accumulator[3]), 48), sum, integrator_sum));
       end
 
       // S3: the clamp's output and the top's output register
@@ -337,11 +366,18 @@
                                       gen_model_offset));
         end
 
-        // R9, top output registers: one cycle from the clamp and the strobe generator
+        // R9, top output registers: one cycle from the clamp and the strobe generator, or a clamp while steered
         for (int stream = 0; stream < STREAMS; stream++) begin
-          if (!$isunknown({last_fill_rate_step[stream], part_rate_step[stream]}) && part_rate_step[stream] !== last_fill_rate_step[stream])
+          if (last_steer_down[stream] === 1'b1 || last_steer_up[stream] === 1'b1) begin
+            rate = last_steer_down[stream] === 1'b1 ? RATE_MAX : RATE_MIN;
+            if (longint'(part_rate_step[stream]) != rate)
+              fail(R9_RATE, $sformatf("stream %0d: the partition receives rate step %0d, %0d is due while the stream is steered %s",
+                                      stream, part_rate_step[stream], rate, rate == RATE_MAX ? "down" : "up"));
+          end else if (!$isunknown({last_fill_rate_step[stream], part_rate_step[stream]})
+                       && part_rate_step[stream] !== last_fill_rate_step[stream]) begin
             fail(R9_RATE, $sformatf("stream %0d: the partition receives rate step %0d, the clamp gave %0d one cycle earlier", stream,
                                     part_rate_step[stream], last_fill_rate_step[stream]));
+          end
           if (!$isunknown({last_gen_strobe, last_gen_strobe_symbol, last_gen_strobe_offset, part_strobe[stream],
                            part_strobe_symbol[stream], part_strobe_offset[stream]})
               && {part_strobe[stream], part_strobe_symbol[stream], part_strobe_offset[stream]}
@@ -362,7 +398,7 @@
       known = !$isunknown({det_sample_valid, det_sample_symbol, det_sample_i, det_sample_q, det_active, det_error,
                            det_error_valid, estimate_valid, common, differential, diff_gain_p, diff_gain_i,
                            diff_proportional, diff_integral, fill_level, fill_gain, common_gain_p, common_gain_i,
-                           common_proportional, common_integral});
+                           common_proportional, common_integral, in_use, own_error, integrate});
       if (!known)
         models_ok = 1'b0;
       if (models_ok) begin
@@ -385,21 +421,38 @@
           end
         end
 
-        // estimator: ec = e0 + e1 + e2 + e3, di = 4 ei - ec
+        // estimator: ec is the sum of ej over the streams in use, and di = ni ei less the others' ej,
+        // ni the count of the others in use and ni ei zero while stream i is steered
         est_valid = det_error_valid[0];
+        diff_full = est_full;
         if (det_error_valid[0]) begin
           sum = 0;
           for (int stream = 0; stream < STREAMS; stream++)
-            sum += sx(64'(det_error[stream]), 16);
+            if (in_use[stream])
+              sum += sx(64'(det_error[stream]), 16);
           est_common = sum;
-          for (int stream = 0; stream < STREAMS; stream++)
-            est_differential[stream] = 4 * sx(64'(det_error[stream]), 16) - sum;
+          for (int stream = 0; stream < STREAMS; stream++) begin
+            longint others_in_use;
+            others_in_use = 0;
+            for (int other = 0; other < STREAMS; other++)
+              if (other != stream && in_use[other])
+                others_in_use++;
+            est_differential[stream] = (own_error[stream] ? others_in_use * sx(64'(det_error[stream]), 16) : 0)
+                                       - (sum - (in_use[stream] ? sx(64'(det_error[stream]), 16) : 0));
+          end
+          est_in_use = in_use;
+          est_full = in_use == 4'hF && own_error == 4'hF;
         end
 
-        // loop filters of the estimator's outputs
+        // loop filters of the estimator's outputs; an update from an estimate with a stream out of
+        // use moves the integrators' sum
+        rebase = filter_shifted_valid[0] && (!shifted_full || integrate != 4'hF);
+        if (estimate_valid)
+          shifted_full = diff_full;
         for (int stream = 0; stream < STREAMS; stream++)
-          advance_filter(stream, 19, sx(64'(differential[stream]), 19), diff_gain_p[stream], diff_gain_i[stream], estimate_valid);
-        advance_filter(STREAMS, 18, sx(64'(common), 18), common_gain_p, common_gain_i, estimate_valid);
+          advance_filter(stream, 19, sx(64'(differential[stream]), 19), diff_gain_p[stream], diff_gain_i[stream], estimate_valid,
+                         integrate[stream]);
+        advance_filter(STREAMS, 18, sx(64'(common), 18), common_gain_p, common_gain_i, estimate_valid, 1'b1);
 
         // rate_step_i = clamp(RATE_NOMINAL + Fi - Pi - Ii, RATE_MIN, RATE_MAX), the fill term two stages from the level
         for (int stream = 0; stream < STREAMS; stream++) begin
@@ -432,6 +485,8 @@
     last_out_symbol = part_out_symbol;
     last_fill_rate_step = fill_rate_step;
     last_part_rate_step = part_rate_step;
+    last_steer_down = steer_down;
+    last_steer_up = steer_up;
     last_gen_strobe = gen_strobe;
     last_gen_strobe_symbol = gen_strobe_symbol;
     last_gen_strobe_offset = gen_strobe_offset;
@@ -655,6 +710,11 @@
   logic             raw_rst_n;
   logic [3:0]       part_coef_req;
   logic             coef_access_pending;
+  logic [3:0]       in_use;
+  logic [3:0]       own_error;
+  logic [3:0]       integrate;
+  logic [3:0]       steer_down;
+  logic [3:0]       steer_up;
 
   // partition ports: the output registers, and the top's output registers as the partitions see them
   assign part_out_i[0] = u_stream0.out_i;
@@ -698,6 +758,13 @@
   assign part_coef_req[3] = u_stream3.coef_req;
   assign coef_access_pending = u_reg_port.request & ~u_reg_port.acknowledge & u_reg_port.access_addr[11];
 
+  // streams in use
+  assign in_use = u_stream_use.in_use;
+  assign own_error = u_stream_use.tracking;
+  assign integrate = u_stream_use.integrate;
+  assign steer_down = u_stream_use.steer_down;
+  assign steer_up = u_stream_use.steer_up;
+
   // timing-error detectors: the top's input registers at their inputs, and their outputs
   assign det_sample_valid[0] = g_detect[0].u_detector.sample_valid;
   assign det_sample_symbol[0] = g_detect[0].u_detector.sample_symbol;
@@ -768,6 +835,11 @@
     .estimate_valid      (estimate_valid),
     .common              (common),
     .differential        ({differential3, differential2, differential1, differential0}),
+    .in_use              (in_use),
+    .own_error           (own_error),
+    .integrate           (integrate),
+    .steer_down          (steer_down),
+    .steer_up            (steer_up),
     .part_out_i          (part_out_i),
     .part_out_q          (part_out_q),
     .part_out_valid      (part_out_valid),
diff -ruN a/tb/asrc_tb.sv b/tb/asrc_tb.sv
--- a/tb/asrc_tb.sv	2026-12-22 01:29:31.596579775 +0000
+++ b/tb/asrc_tb.sv	2026-12-22 01:29:49.169553497 +0000
@@ -47,6 +47,7 @@
   localparam logic [11:0] ADDR_DELAY = 12'h010;
   localparam logic [11:0] ADDR_COEF = 12'h800;
   localparam logic [31:0] ID_VALUE = 32'h41535243;
+  localparam logic [31:0] MANUAL_RECOVERY = 32'h20;
 
   // clocks and resets
   real core_period_ns = 7.272;
@@ -347,6 +348,7 @@
   // per-stream source: the symbol signal, random samples, zero, or a ramp on I and Q
   typedef enum int {SOURCE_SYMBOLS, SOURCE_RANDOM, SOURCE_ZERO, SOURCE_RAMP} source_t;
   source_t source_mode [STREAMS] = '{SOURCE_SYMBOLS, SOURCE_SYMBOLS, SOURCE_SYMBOLS, SOURCE_SYMBOLS};
+  real adc_hold_ns [STREAMS] = '{0.0, 0.0, 0.0, 0.0};
   int ramp_value [STREAMS] = '{0, 0, 0, 0};
   int ramp_step [STREAMS] = '{0, 0, 0, 0};
   int delivered [STREAMS] = '{0, 0, 0, 0};
@@ -420,6 +422,11 @@
         #(edge_ns - $realtime);
         adc_clk[s] = 1'b0;
         edge_ns += adc_period_ns[s] / 2.0;
+        // a stopped clock holds low, and its next sample is taken at the edge that ends the stop
+        if (adc_hold_ns[s] > 0.0) begin
+          edge_ns += adc_hold_ns[s];
+          adc_hold_ns[s] = 0.0;
+        end
         drive_sample(s, edge_ns);
       end
     end
@@ -800,6 +807,8 @@
   logic [3:0] timing_mask;
   bit timing_bounded;
   string timing_label;
+  real timing_window_spread;
+  real timing_output_spread;
 
   task automatic check_timing(input real from_ns, input real to_ns, input logic [3:0] mask,
                               input bit bounded, input string label);
@@ -1044,6 +1053,8 @@
         $display("TIMING %s: stream %0d mean %0.4f, window %0.4f, output %0.4f input samples, %0d windows from %0.0f ns",
                  label, s, error_sum[s] / windows, worst_window[s], worst_sample[s], windows, output_time_ns[first]);
     $display("TIMING %s: spread %0.4f per window, %0.4f per output", label, worst_window_spread, worst_sample_spread);
+    timing_window_spread = worst_window_spread;
+    timing_output_spread = worst_sample_spread;
   endtask
 
   // from lock, but never before the loops have had the settling time of the lock budget
@@ -1170,7 +1181,15 @@
   task automatic check_register_map();
     logic [31:0] status;
     logic [11:0] unlisted [5];
-    check_writable(ADDR_CONTROL, 32'h0000_001F, "CONTROL");
+    check_writable(ADDR_CONTROL, 32'h0000_003F, "CONTROL");
+
+    // IN_USE holds no stream while no reader runs, and every stream with MANUAL_RECOVERY set
+    expect_register(ADDR_STATUS, 32'h0, "STATUS with no reader running");
+    reg_write32(ADDR_CONTROL, MANUAL_RECOVERY | 32'h1F);
+    expect_register(ADDR_STATUS, 32'h0000_1E00, "STATUS with MANUAL_RECOVERY set");
+    reg_write32(ADDR_CONTROL, 32'h1F);
+    expect_register(ADDR_STATUS, 32'h0, "STATUS with MANUAL_RECOVERY cleared");
+
     check_writable(ADDR_KP_COMMON, 32'h0000_01FF, "KP_COMMON");
     check_writable(ADDR_KI_COMMON, 32'h0000_01FF, "KI_COMMON");
     check_writable(ADDR_KP_DIFF, 32'h0000_01FF, "KP_DIFF");
@@ -1228,12 +1247,14 @@
 
   // a stream of traffic from power-up to lock
   task automatic bring_up(input int unsigned seed, input real traffic_cfg_period_ns, input string label,
-                          output real locked_ns);
+                          output real locked_ns, input bit manual = 1'b0);
     make_symbols(seed);
     power_up();
     load_coefficients(0, COEFS);
     cfg_period_ns = traffic_cfg_period_ns;
     start_converters(3000.0);
+    if (manual)
+      reg_write32(ADDR_CONTROL, MANUAL_RECOVERY | 32'h1F);
     wait_running(4'hF, 4'h0, core_release_ns, LOCK_CYCLES, label);
     check_levels(4'hF, label);
     wait_lock(4'hF, 4'h0, core_release_ns, label, locked_ns);
@@ -1767,7 +1788,7 @@
     symbol_ns = NOMINAL_SYMBOL_NS;
     set_converters(30.0, -50.0, 80.0, -20.0);
     set_paths(0.0, 0.15, -0.1, 0.05);
-    bring_up(32'h51_1905, 8.0, "slips", locked_ns);
+    bring_up(32'h51_1905, 8.0, "slips", locked_ns, 1'b1);
     watch_lock(1000.0, locked_ns > 0.0 ? 4'hF : 4'h0, "before the slips");
 
     // converter 2 stops for 200 samples: empty slip and restart
@@ -1959,7 +1980,7 @@
     reg_write32(ADDR_KP_DIFF, 32'h0);
     reg_write32(ADDR_KI_DIFF, 32'h0);
     reg_write32(ADDR_K_FILL, 32'h0);
-    reg_write32(ADDR_CONTROL, 32'h0F);
+    reg_write32(ADDR_CONTROL, MANUAL_RECOVERY | 32'h0F);
     for (int s = 0; s < STREAMS; s++)
       expect_register(ADDR_DELAY + 12'(s), 32'h0, "datapath");
     if (delivered[0] != 0)
@@ -2144,6 +2165,7 @@
   endtask
 
   `include "asrc_tb_clamps.svh"
+  `include "asrc_tb_faults.svh"
 
   initial begin
     core_release_ns = 0.0;
@@ -2173,6 +2195,7 @@
       "datapath": run_datapath();
       "short_resets": run_short_resets();
       "clamps": run_clamps();
+      "faults": run_faults();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     end_run();
diff -ruN a/tb/asrc_tb_clamps.svh b/tb/asrc_tb_clamps.svh
--- a/tb/asrc_tb_clamps.svh	2026-12-22 01:29:31.596243069 +0000
+++ b/tb/asrc_tb_clamps.svh	2026-12-22 01:29:49.170056343 +0000
@@ -187,7 +187,7 @@
   // therefore runs with the detectors on and returns with them off.
   task automatic ramp_pass(input logic [3:0] mask, input int from_value, input int to_value, input int step,
                           input string label);
-    quiet_write(ADDR_CONTROL, 32'(4'hF & ~mask), label);
+    quiet_write(ADDR_CONTROL, MANUAL_RECOVERY | 32'(4'hF & ~mask), label);
     for (int s = 0; s < STREAMS; s++) begin
       if (mask[s]) begin
         ramp_hold[s] = 1'b0;
@@ -197,7 +197,7 @@
       end
     end
     wait_outputs(mask, from_value, label);
-    quiet_write(ADDR_CONTROL, 32'h0F, label);
+    quiet_write(ADDR_CONTROL, MANUAL_RECOVERY | 32'h0F, label);
     for (int s = 0; s < STREAMS; s++) begin
       if (mask[s]) begin
         ramp_end[s] = to_value;
@@ -756,7 +756,7 @@
     quiet_write(ADDR_KP_DIFF, 32'(KP_DIFF_RESET), "relock");
     quiet_write(ADDR_KI_DIFF, 32'(KI_DIFF_RESET), "relock");
     quiet_write(ADDR_K_FILL, 32'(K_FILL_RESET), "relock");
-    reg_write32(ADDR_CONTROL, 32'h1F);
+    reg_write32(ADDR_CONTROL, MANUAL_RECOVERY | 32'h1F);
     loop_model = 1'b0;
     set_converters(3.0, -4.0, 6.0, 5.0);
     set_paths(0.0, 0.1, 0.2, 0.3);
@@ -814,7 +814,7 @@
     quiet_write(ADDR_KP_DIFF, 32'h0, "clamps");
     quiet_write(ADDR_KI_DIFF, 32'h0, "clamps");
     quiet_write(ADDR_K_FILL, 32'h0, "clamps");
-    quiet_write(ADDR_CONTROL, 32'h0F, "clamps");
+    quiet_write(ADDR_CONTROL, MANUAL_RECOVERY | 32'h0F, "clamps");
     if (delivered[0] != 0)
       fail($sformatf("%0d samples delivered before the loops were opened", delivered[0]));
     wait_running(4'hF, 4'h0, core_release_ns, LOCK_CYCLES, "clamps");
diff -ruN a/tb/asrc_tb_faults.svh b/tb/asrc_tb_faults.svh
--- a/tb/asrc_tb_faults.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/asrc_tb_faults.svh	2026-12-22 01:45:40.133829587 +0000
@@ -0,0 +1,292 @@
+  // converter faults under the recovery rule
+
+  localparam real FAULT_STEP = 0.02;
+  localparam int FAULT_CYCLES = 8000;
+  localparam int RELOCK_CYCLES = 20000;
+  localparam int JUDGED_CYCLES = 2500;
+  localparam int SLIP_POLLS = 16;
+  localparam int GAP_SAMPLES = 200;
+  localparam real BEYOND_PERIOD_NS = 7.0;
+
+  typedef enum int {FAULT_FAST, FAULT_SLOW, FAULT_STOP, FAULT_GAP, FAULT_BEYOND} fault_kind_t;
+  typedef enum int {MISS_UNLOCKED, MISS_OUT_OF_USE, MISS_IN_USE, MISS_SLIP, MISSES} miss_t;
+
+  // streams from the start of their fault to their relock, and those seen out of use since
+  logic [3:0] under_fault = 4'h0;
+  logic [3:0] shown_out = 4'h0;
+  logic [3:0] ever_faulted = 4'h0;
+  int misses [MISSES][STREAMS];
+  real first_miss_ns [MISSES][STREAMS];
+  int fault_polls = 0;
+  real locked_since_ns [STREAMS] = '{-1.0, -1.0, -1.0, -1.0};
+  real others_window_spread = 0.0;
+  real others_output_spread = 0.0;
+  string relock_list = "";
+  string bounds_list = "";
+  real aligned_window_spread = 0.0;
+  real aligned_output_spread = 0.0;
+
+  function automatic string miss_text(input miss_t kind, input int s);
+    string state;
+    state = ever_faulted[s] ? "after its relock" : "with no fault on it";
+    case (kind)
+      MISS_UNLOCKED: return $sformatf("stream %0d is out of lock %s", s, state);
+      MISS_OUT_OF_USE: return $sformatf("stream %0d is out of use %s", s, state);
+      MISS_IN_USE: return $sformatf("stream %0d is in use again before it has locked", s);
+      default: return $sformatf("SLIP shows a slip of stream %0d, which had no fault", s);
+    endcase
+  endfunction
+
+  // the first miss of a kind fails at once, and the count follows at the end of the run
+  task automatic count_miss(input miss_t kind, input int s, input logic [31:0] value, input string label);
+    misses[kind][s]++;
+    if (misses[kind][s] == 1) begin
+      first_miss_ns[kind][s] = $realtime;
+      fail($sformatf("%s: %s (%s %h)", label, miss_text(kind, s), kind == MISS_SLIP ? "SLIP" : "STATUS", value));
+    end
+  endtask
+
+  task automatic report_misses();
+    for (int kind = 0; kind < MISSES; kind++)
+      for (int s = 0; s < STREAMS; s++)
+        if (misses[kind][s] > 1)
+          fail($sformatf("%s in %0d of %0d reads from %0.0f ns", miss_text(miss_t'(kind), s), misses[kind][s],
+                         fault_polls, first_miss_ns[kind][s]));
+  endtask
+
+  // one STATUS read, and SLIP every few reads
+  task automatic fault_poll(input string label);
+    logic [31:0] slip;
+    read_status(4'h0, label);
+    for (int s = 0; s < STREAMS; s++) begin
+      if (!under_fault[s]) begin
+        if (last_status[4 + s] !== 1'b1)
+          count_miss(MISS_UNLOCKED, s, last_status, label);
+        if (last_status[9 + s] !== 1'b1)
+          count_miss(MISS_OUT_OF_USE, s, last_status, label);
+      end else if (last_status[9 + s] !== 1'b1) begin
+        shown_out[s] = 1'b1;
+      end else if (shown_out[s] && last_status[4 + s] !== 1'b1) begin
+        count_miss(MISS_IN_USE, s, last_status, label);
+      end
+    end
+    fault_polls++;
+    for (int s = 0; s < STREAMS; s++)
+      if (last_status[4 + s] !== 1'b1)
+        locked_since_ns[s] = -1.0;
+      else if (locked_since_ns[s] < 0.0)
+        locked_since_ns[s] = $realtime;
+    if (fault_polls % SLIP_POLLS == 0) begin
+      reg_read32(ADDR_SLIP, slip);
+      for (int s = 0; s < STREAMS; s++)
+        if (!ever_faulted[s] && (slip[s] || slip[4 + s]))
+          count_miss(MISS_SLIP, s, slip, label);
+    end
+  endtask
+
+  task automatic fault_watch(input real until_ns, input string label);
+    while ($realtime < until_ns - 200.0)
+      fault_poll(label);
+    if ($realtime < until_ns)
+      #(until_ns - $realtime);
+  endtask
+
+  function automatic string fault_name(input fault_kind_t kind);
+    case (kind)
+      FAULT_FAST: return "+2%";
+      FAULT_SLOW: return "-2%";
+      FAULT_STOP: return "stopped clock";
+      FAULT_GAP: return "missing samples";
+      default: return "7.0 ns period";
+    endcase
+  endfunction
+
+  function automatic string add_figure(input string list, input string figure);
+    return list == "" ? figure : {list, ", ", figure};
+  endfunction
+
+  // One fault on stream s from start_ns, and the stream's return to the others. The window
+  // judged after the relock ends at until_ns, or JUDGED_CYCLES after the settling time.
+  task automatic run_fault(input int s, input fault_kind_t kind, input real start_ns, input real end_ns,
+                           input real until_ns, input real settled_ns, output real done_ns);
+    string label;
+    real return_ns;
+    real out_ns;
+    real relocked_ns;
+    real judged_ns;
+    real judged_end_ns;
+    real recovered_ns;
+    int relapses;
+    logic [3:0] others;
+    logic [31:0] slip;
+    label = $sformatf("%s on stream %0d", fault_name(kind), s);
+    others = 4'hF & ~(4'b1 << s);
+    fault_watch(start_ns, label);
+
+    // the fault
+    under_fault[s] = 1'b1;
+    shown_out[s] = 1'b0;
+    ever_faulted[s] = 1'b1;
+    out_ns = -1.0;
+    case (kind)
+      FAULT_FAST: adc_period_ns[s] = SAMPLE_NS / (1.0 + FAULT_STEP);
+      FAULT_SLOW: adc_period_ns[s] = SAMPLE_NS / (1.0 - FAULT_STEP);
+      FAULT_STOP: adc_hold_ns[s] = end_ns - start_ns;
+      FAULT_GAP: valid_gap[s] = GAP_SAMPLES;
+      default: adc_period_ns[s] = BEYOND_PERIOD_NS;
+    endcase
+    if (kind == FAULT_GAP) begin
+      while (valid_gap[s] > 0) begin
+        fault_poll(label);
+        if (shown_out[s] && out_ns < 0.0)
+          out_ns = $realtime;
+      end
+    end else begin
+      while ($realtime < end_ns - 200.0) begin
+        fault_poll(label);
+        if (shown_out[s] && out_ns < 0.0)
+          out_ns = $realtime;
+      end
+      if ($realtime < end_ns)
+        #(end_ns - $realtime);
+    end
+
+    // back within its range: the converter's own ppm, or its clock running again
+    if (kind != FAULT_STOP && kind != FAULT_GAP)
+      adc_period_ns[s] = SAMPLE_NS / (1.0 + adc_ppm[s] * 1.0e-6);
+    return_ns = $realtime;
+    relocked_ns = -1.0;
+    while (relocked_ns < 0.0 && cycles_since(return_ns) <= RELOCK_CYCLES) begin
+      fault_poll(label);
+      if (shown_out[s] && out_ns < 0.0)
+        out_ns = $realtime;
+      if (last_status[4 + s] === 1'b1)
+        relocked_ns = $realtime;
+    end
+    if (out_ns < 0.0)
+      fail($sformatf("%s: STATUS never showed stream %0d out of use", label, s));
+    if (relocked_ns < 0.0) begin
+      fail($sformatf("%s: stream %0d not locked within %0d cycles of its converter's return (STATUS %h)", label, s,
+                     RELOCK_CYCLES, last_status));
+      relock_list = add_figure(relock_list, "none");
+    end else begin
+      $display("LOCK %s: stream %0d out of use %0.0f cycles after the start, locked %0.0f cycles after its converter's return",
+               label, s, (out_ns - start_ns) / core_period_ns, cycles_since(return_ns));
+      relock_list = add_figure(relock_list, $sformatf("%0.0f", (relocked_ns - return_ns) / core_period_ns));
+      fault_poll(label);
+      if (last_status[4 + s] !== 1'b1 || last_status[9 + s] !== 1'b1)
+        fail($sformatf("%s: STATUS %h, stream %0d not locked and in use again after its lock", label, last_status, s));
+      under_fault[s] = 1'b0;
+    end
+    relapses = misses[MISS_UNLOCKED][s];
+
+    // others from the start, all four once the stream has settled
+    judged_ns = settled_from(relocked_ns, return_ns);
+    judged_end_ns = until_ns < 0.0 ? judged_ns + JUDGED_CYCLES * core_period_ns : until_ns;
+    fault_watch(judged_end_ns, label);
+    done_ns = $realtime;
+    if (relocked_ns >= 0.0 && misses[MISS_UNLOCKED][s] != relapses) begin
+      $display("LOCK %s: stream %0d left lock after its relock and is locked from %0.0f cycles after its converter's return",
+               label, s, (locked_since_ns[s] - return_ns) / core_period_ns);
+      relock_list = {relock_list, $sformatf(" (again %0.0f)", (locked_since_ns[s] - return_ns) / core_period_ns)};
+    end
+    reg_read32(ADDR_SLIP, slip);
+    $display("FAULT %s: from %0.0f to %0.0f ns, SLIP %h", label, start_ns, return_ns, slip);
+    report_alignment(label);
+    check_timing(start_ns > settled_ns ? start_ns : settled_ns, judged_ns, others, 1'b1, {label, ", the others"});
+    if (timing_window_spread > others_window_spread)
+      others_window_spread = timing_window_spread;
+    if (timing_output_spread > others_output_spread)
+      others_output_spread = timing_output_spread;
+    check_timing(judged_ns, done_ns, 4'hF, 1'b1, {label, ", all streams after it"});
+    if (timing_window_spread > aligned_window_spread)
+      aligned_window_spread = timing_window_spread;
+    if (timing_output_spread > aligned_output_spread)
+      aligned_output_spread = timing_output_spread;
+    measure_recovery(return_ns, done_ns, label, recovered_ns);
+    bounds_list = add_figure(bounds_list, recovered_ns < 0.0 ? "none" : $sformatf("%0.0f", (recovered_ns - return_ns) / core_period_ns));
+  endtask
+
+  // Converter steps beyond the fill range and a stopped clock on one stream, or the slips run's
+  // full slip at the instants that took all four streams out of lock in release 1.0.1. No
+  // register is written after the bring-up, and no converter is reset.
+  task automatic run_faults();
+    string fault_case;
+    string label;
+    int s;
+    int start_cycles;
+    string first_kind;
+    int first;
+    real locked_ns;
+    real settled_ns;
+    real first_ns;
+    real done_ns;
+    logic [3:0] unfaulted;
+    if (!$value$plusargs("case=%s", fault_case))
+      fault_case = "steps";
+    if (!$value$plusargs("stream=%d", s))
+      s = 0;
+    if (!$value$plusargs("start=%d", start_cycles))
+      start_cycles = 22000;
+    if (!$value$plusargs("first=%s", first_kind))
+      first_kind = "fast";
+    first = first_kind == "fast" ? FAULT_FAST : first_kind == "slow" ? FAULT_SLOW : first_kind == "stop" ? FAULT_STOP : -1;
+    watchdog_ns = 3.0e6;
+    cfg_period_ns = 8.0;
+
+    if (fault_case == "slips") begin
+      label = "faults +case=slips";
+      symbol_ns = NOMINAL_SYMBOL_NS;
+      set_converters(30.0, -50.0, 80.0, -20.0);
+      set_paths(0.0, 0.15, -0.1, 0.05);
+      bring_up(32'h51_1905, 8.0, label, locked_ns);
+      settled_ns = settled_from(locked_ns, core_release_ns);
+      // Instants from the core release, as the wake-count mutant moved them in the slips run. The
+      // run goes on to 36,000 cycles after the return, because release 1.0.1 lost all four locks
+      // about 30,000 cycles after it.
+      first_ns = core_release_ns + 95879.348;
+      run_fault(2, FAULT_GAP, first_ns, first_ns, core_release_ns + 259595.348, settled_ns, done_ns);
+      run_fault(3, FAULT_BEYOND, core_release_ns + 260095.348, core_release_ns + 268967.348,
+                core_release_ns + 268967.348 + 36000.0 * core_period_ns, settled_ns, done_ns);
+    end else if (fault_case == "steps" && s >= 0 && s < STREAMS && first >= 0) begin
+      label = $sformatf("faults +case=steps +stream=%0d +start=%0d +first=%s", s, start_cycles, first_kind);
+      symbol_ns = NOMINAL_SYMBOL_NS / (1.0 + 35.0e-6);
+      set_converters(200.0, -200.0, 200.0, -200.0);
+      set_paths(0.1, 0.35, 0.6, 0.85);
+      bring_up(32'hFA17_0000 + 32'(s), 8.0, label, locked_ns);
+      settled_ns = settled_from(locked_ns, core_release_ns);
+      first_ns = core_release_ns + start_cycles * core_period_ns;
+      fault_watch(first_ns - 1000.0, label);
+      report_alignment(label);
+      fault_watch(first_ns, label);
+      check_timing(settled_ns, first_ns, 4'hF, 1'b1, {label, ", before the faults"});
+      for (int k = 0; k < 3; k++)
+        run_fault(s, fault_kind_t'((first + k) % 3), $realtime, $realtime + FAULT_CYCLES * core_period_ns, -1.0, settled_ns,
+                  done_ns);
+    end else begin
+      fail($sformatf("faults: no case %s with stream %0d and first fault %s", fault_case, s, first_kind));
+      return;
+    end
+
+    // the streams without a fault over the whole run
+    unfaulted = 4'hF & ~ever_faulted;
+    check_timing(settled_ns, done_ns, unfaulted, 1'b1, {label, ", streams without a fault"});
+    if (timing_window_spread > others_window_spread)
+      others_window_spread = timing_window_spread;
+    if (timing_output_spread > others_output_spread)
+      others_output_spread = timing_output_spread;
+    check_slip_mask(unfaulted, label);
+    report_misses();
+    $display("FAULTS %s: others' spread %0.4f per window and %0.4f per output; relock %s cycles after the return; within the timing bounds %s cycles after the return; all four after it %0.4f per window and %0.4f per output",
+             label, others_window_spread, others_output_spread, relock_list, bounds_list, aligned_window_spread,
+             aligned_output_spread);
+  endtask
+
+  task automatic check_slip_mask(input logic [3:0] mask, input string label);
+    logic [31:0] slip;
+    reg_read32(ADDR_SLIP, slip);
+    $display("SLIP %s: %h at the end", label, slip);
+    for (int s = 0; s < STREAMS; s++)
+      if (mask[s] && (slip[s] || slip[4 + s]))
+        count_miss(MISS_SLIP, s, slip, label);
+  endtask
