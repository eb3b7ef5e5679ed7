diff -ruN a/rtl/asrc_joint_estimator.sv b/rtl/asrc_joint_estimator.sv
--- a/rtl/asrc_joint_estimator.sv	2026-12-22 01:10:15.123415072 +0000
+++ b/rtl/asrc_joint_estimator.sv	2026-12-22 01:10:15.347494225 +0000
@@ -6,6 +6,9 @@
   input  logic signed [15:0] error1,
   input  logic signed [15:0] error2,
   input  logic signed [15:0] error3,
+  input  logic [3:0]         in_use,
+  input  logic [3:0]         tracking,
+  input  logic [7:0]         others_in_use,
   output logic               estimate_valid,
   output logic signed [17:0] common,
   output logic signed [18:0] differential0,
@@ -14,9 +17,27 @@
   output logic signed [18:0] differential3
 );
 
+  logic signed [15:0] error [4];
+  logic signed [15:0] used [4];
+  logic signed [16:0] own_twice [4];
+  logic signed [15:0] own_once [4];
   logic signed [17:0] error_sum;
 
-  assign error_sum = 18'(error0) + 18'(error1) + 18'(error2) + 18'(error3);
+  assign error[0] = error0;
+  assign error[1] = error1;
+  assign error[2] = error2;
+  assign error[3] = error3;
+
+  // only streams in use enter the common error; each stream's own
+  // error counts once for every other stream in use, so that its
+  // differential error is its lead over each of them
+  for (genvar stream = 0; stream < 4; stream++) begin : g_terms
+    assign used[stream] = in_use[stream] ? error[stream] : '0;
+    assign own_twice[stream] = (tracking[stream] && others_in_use[2*stream+1]) ? 17'(error[stream]) <<< 1 : '0;
+    assign own_once[stream] = (tracking[stream] && others_in_use[2*stream]) ? error[stream] : '0;
+  end
+
+  assign error_sum = 18'(used[0]) + 18'(used[1]) + 18'(used[2]) + 18'(used[3]);
 
   // each differential part is one five-operand sum, so that synthesis
   // builds a single carry-save tree rather than two adders in series
@@ -32,10 +53,10 @@
       estimate_valid <= error_valid;
       if (error_valid) begin
         common <= error_sum;
-        differential0 <= (19'(error0) <<< 2) - 19'(error0) - 19'(error1) - 19'(error2) - 19'(error3);
-        differential1 <= (19'(error1) <<< 2) - 19'(error0) - 19'(error1) - 19'(error2) - 19'(error3);
-        differential2 <= (19'(error2) <<< 2) - 19'(error0) - 19'(error1) - 19'(error2) - 19'(error3);
-        differential3 <= (19'(error3) <<< 2) - 19'(error0) - 19'(error1) - 19'(error2) - 19'(error3);
+        differential0 <= 19'(own_twice[0]) + 19'(own_once[0]) - 19'(used[1]) - 19'(used[2]) - 19'(used[3]);
+        differential1 <= 19'(own_twice[1]) + 19'(own_once[1]) - 19'(used[0]) - 19'(used[2]) - 19'(used[3]);
+        differential2 <= 19'(own_twice[2]) + 19'(own_once[2]) - 19'(used[0]) - 19'(used[1]) - 19'(used[3]);
+        differential3 <= 19'(own_twice[3]) + 19'(own_once[3]) - 19'(used[0]) - 19'(used[1]) - 19'(used[2]);
       end
     end
   end
diff -ruN a/rtl/asrc_loop_filter.sv b/rtl/asrc_loop_filter.sv
--- a/rtl/asrc_loop_filter.sv	2026-12-22 01:10:15.123502495 +0000
+++ b/rtl/asrc_loop_filter.sv	2026-12-22 01:56:21.850628536 +0000
@@ -5,6 +5,7 @@
   input  logic                      rst_n,
   input  logic                      scan_en,
   input  logic                      input_valid,
+  input  logic                      integrate,
   input  logic signed [WIDTH-1:0]   error,
   input  logic [8:0]                gain_proportional,
   input  logic [8:0]                gain_integral,
@@ -54,8 +55,8 @@
     end
   end
 
-  // integrator at full width, rounded only at its output
-  assign accumulator_next = accumulator + integral_shifted;
+  // integrator at full width, rounded only at its output, held while integrate is low
+  assign accumulator_next = integrate ? accumulator + integral_shifted : accumulator;
 
   asrc_clock_gate u_update_gate (
     .clk       (clk),
diff -ruN a/rtl/asrc_output_align.sv b/rtl/asrc_output_align.sv
--- a/rtl/asrc_output_align.sv	2026-12-22 01:10:15.123584897 +0000
+++ b/rtl/asrc_output_align.sv	2026-12-22 01:56:29.092436625 +0000
@@ -14,6 +14,7 @@
   input  logic [3:0]  stream_enable,
   input  logic        auto_enable,
   input  logic [3:0]  locked,
+  input  logic [3:0]  faulted,
   input  logic [11:0] base_delay,
   output logic [11:0] delay,
   output logic [23:0] eq_data0,
@@ -35,7 +36,9 @@
   logic [2:0]  delay_in_use [4];
 
   logic        all_locked;
+  logic        held;
   logic        measure;
+  logic        keep;
   logic [5:0]  window_count;
   logic        window_done;
   logic [14:0] level_sum [4];
@@ -58,8 +61,13 @@
   assign fifo_level[3] = fifo_level3;
 
   // symbol correction
-  assign all_locked = (|stream_enable) && (&(locked | ~stream_enable));
+  // A decision needs every enabled stream locked and none faulted. It then
+  // holds while each enabled stream is locked or faulted, because a faulted
+  // stream comes back at the latency it had.
+  assign all_locked = (|stream_enable) && (&((locked & ~faulted) | ~stream_enable));
+  assign held = (|stream_enable) && (&(locked | faulted | ~stream_enable));
   assign measure = all_locked && auto_enable;
+  assign keep = held && auto_enable;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -67,11 +75,15 @@
       window_done <= 1'b0;
       settle <= '0;
       decided <= 1'b0;
-    end else if (!measure) begin
+    end else if (!keep) begin
       window_count <= '0;
       window_done <= 1'b0;
       settle <= '0;
       decided <= 1'b0;
+    end else if (!measure && !decided) begin
+      window_count <= '0;
+      window_done <= 1'b0;
+      settle <= '0;
     end else begin
       if (!window_done) begin
         window_count <= window_count + 6'd1;
@@ -144,7 +156,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         late[stream] <= 2'd0;
-      end else if (!measure || !stream_enable[stream]) begin
+      end else if (!keep || !stream_enable[stream]) begin
         late[stream] <= 2'd0;
       end else if (settle[1] && !decided) begin
         if (scaled_deviation > TWO_AND_HALF_SYMBOLS) begin
diff -ruN a/rtl/asrc_pkg.sv b/rtl/asrc_pkg.sv
--- a/rtl/asrc_pkg.sv	2026-12-22 01:10:15.123725430 +0000
+++ b/rtl/asrc_pkg.sv	2026-12-22 02:31:49.886918395 +0000
@@ -21,6 +21,17 @@
   localparam int FIFO_START_LEVEL = 128;
   localparam int FIFO_DEPTH = 256;
 
+  // recovery, levels in 1/16 word: a faulted stream is steered back to its home
+  // level when more than STEER_START from it, until it is within STEER_STOP
+  localparam int LEVEL_FRACTION = 4;
+  localparam int LEVEL_AVERAGE_SHIFT = 4;
+  localparam int HOME_AVERAGE_SHIFT = 13;
+  localparam int STEER_START = 18;
+  localparam int STEER_STOP = 4;
+  localparam int ACQUIRED_CYCLES = 4096;
+  localparam int SETTLED_CYCLES = 512;
+  localparam int LOCK_SETTLED_CYCLES = 4096;
+
   // scan chains
   localparam int STREAM_SCAN_CHAINS = 8;
   localparam int TOP_SCAN_CHAINS = 47;
diff -ruN a/rtl/asrc_regs.sv b/rtl/asrc_regs.sv
--- a/rtl/asrc_regs.sv	2026-12-22 01:10:15.123809938 +0000
+++ b/rtl/asrc_regs.sv	2026-12-22 01:10:15.348012866 +0000
@@ -15,6 +15,7 @@
 
   output logic [3:0]  stream_enable,
   output logic        auto_enable,
+  output logic        manual_recovery,
   output logic [8:0]  gain_kp_common,
   output logic [8:0]  gain_ki_common,
   output logic [8:0]  gain_kp_diff,
@@ -25,6 +26,7 @@
 
   input  logic [3:0]  running,
   input  logic [3:0]  locked,
+  input  logic [3:0]  in_use,
   input  logic [3:0]  slip_empty,
   input  logic [3:0]  slip_full,
   input  logic [8:0]  fifo_level0,
@@ -195,6 +197,7 @@
     if (!rst_n) begin
       stream_enable <= 4'hF;
       auto_enable <= 1'b1;
+      manual_recovery <= 1'b0;
       gain_kp_common <= KP_COMMON_RESET;
       gain_ki_common <= KI_COMMON_RESET;
       gain_kp_diff <= KP_DIFF_RESET;
@@ -208,6 +211,7 @@
         12'h001: begin
           stream_enable <= command_wdata[3:0];
           auto_enable <= command_wdata[4];
+          manual_recovery <= command_wdata[5];
         end
         12'h004: gain_kp_common <= command_wdata[8:0];
         12'h005: gain_ki_common <= command_wdata[8:0];
@@ -240,8 +244,8 @@
   always_comb begin
     case (command_addr)
       12'h000: register_value = BLOCK_ID;
-      12'h001: register_value = {27'd0, auto_enable, stream_enable};
-      12'h002: register_value = {23'd0, all_locked, locked, running};
+      12'h001: register_value = {26'd0, manual_recovery, auto_enable, stream_enable};
+      12'h002: register_value = {19'd0, in_use, all_locked, locked, running};
       12'h003: register_value = {24'd0, slip_seen};
       12'h004: register_value = {23'd0, gain_kp_common};
       12'h005: register_value = {23'd0, gain_ki_common};
diff -ruN a/rtl/asrc_stream_use.sv b/rtl/asrc_stream_use.sv
--- a/rtl/asrc_stream_use.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/asrc_stream_use.sv	2026-12-22 02:31:49.887837319 +0000
@@ -0,0 +1,217 @@
+module asrc_stream_use
+  import asrc_pkg::*;
+(
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       manual_recovery,
+  input  logic [3:0] stream_enable,
+  input  logic [3:0] running,
+  input  logic [3:0] locked,
+  input  logic [3:0] slip_empty,
+  input  logic [3:0] slip_full,
+  input  logic [8:0] fifo_level0,
+  input  logic [8:0] fifo_level1,
+  input  logic [8:0] fifo_level2,
+  input  logic [8:0] fifo_level3,
+  output logic [3:0] in_use,
+  output logic [3:0] tracking,
+  output logic [3:0] integrate,
+  output logic [7:0] others_in_use,
+  output logic [3:0] steer_down,
+  output logic [3:0] steer_up,
+  output logic [3:0] lock_allowed,
+  output logic [3:0] faulted
+);
+
+  localparam int AVERAGE_BITS = 9 + LEVEL_FRACTION;
+  localparam int HOME_BITS = AVERAGE_BITS + HOME_AVERAGE_SHIFT;
+
+  logic [8:0]              fifo_level [4];
+  logic [3:0]              locked_before;
+  logic [3:0]              enable_before;
+  logic [12:0]             acquire_count;
+  logic                    acquired;
+  logic [3:0]              lock_lost;
+  logic [3:0]              lock_gained;
+  logic [3:0]              enabled_now;
+  logic [3:0]              fault;
+  logic [3:0]              steering;
+  logic [3:0]              settled;
+  logic [3:0]              lock_settled;
+  logic [3:0]              active;
+  logic [3:0]              healthy;
+  logic [2:0]              healthy_count;
+  logic [2:0]              active_count;
+  logic                    restart;
+  logic [3:0]              use_next;
+  logic [2:0]              use_count;
+
+  assign fifo_level[0] = fifo_level0;
+  assign fifo_level[1] = fifo_level1;
+  assign fifo_level[2] = fifo_level2;
+  assign fifo_level[3] = fifo_level3;
+
+  // acquisition ends once every enabled stream has held lock together for a while,
+  // so that locks lost while the common loop settles fault no stream
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      acquire_count <= '0;
+      acquired <= 1'b0;
+    end else if (restart) begin
+      acquire_count <= '0;
+      acquired <= 1'b0;
+    end else begin
+      if ((|stream_enable) && (&(locked | ~stream_enable))) begin
+        if (acquire_count != 13'(ACQUIRED_CYCLES)) begin
+          acquire_count <= acquire_count + 13'd1;
+        end
+      end else begin
+        acquire_count <= '0;
+      end
+      if (acquire_count == 13'(ACQUIRED_CYCLES)) begin
+        acquired <= 1'b1;
+      end
+    end
+  end
+
+  // lock and enable history
+  assign lock_lost = locked_before & ~locked;
+  assign lock_gained = locked & ~locked_before;
+  assign enabled_now = stream_enable & ~enable_before;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      locked_before <= '0;
+      enable_before <= 4'hF;
+    end else begin
+      locked_before <= locked;
+      enable_before <= stream_enable;
+    end
+  end
+
+  assign faulted = fault | (lock_lost & {4{acquired && !manual_recovery}});
+
+  // a faulted stream's lock is judged only once it has gone unsteered for a while,
+  // so that the pull-in after a fault does not show as lock
+  assign lock_allowed = ~steering & (~fault | lock_settled);
+
+  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
+    logic [AVERAGE_BITS-1:0]   level_average;
+    logic signed [AVERAGE_BITS:0] level_step;
+    logic [HOME_BITS-1:0]      home;
+    logic signed [HOME_BITS:0] home_step;
+    logic signed [AVERAGE_BITS:0] distance;
+    logic                      near;
+    logic                      close;
+    logic [12:0]               settle_count;
+
+    // level averaged over about 16 cycles, in 1/16 word
+    assign level_step = $signed({1'b0, fifo_level[stream], {LEVEL_FRACTION{1'b0}}}) - $signed({1'b0, level_average});
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        level_average <= '0;
+      end else begin
+        level_average <= AVERAGE_BITS'($signed({1'b0, level_average}) + (level_step >>> LEVEL_AVERAGE_SHIFT));
+      end
+    end
+
+    // home level: the averaged level of the healthy stream, followed slowly once it is
+    // locked and near it, directly while it acquires, and held through a fault
+    assign home_step = $signed({1'b0, level_average, {HOME_AVERAGE_SHIFT{1'b0}}}) - $signed({1'b0, home});
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        home <= HOME_BITS'(FIFO_START_LEVEL) << (LEVEL_FRACTION + HOME_AVERAGE_SHIFT);
+      end else if (running[stream] && locked[stream] && !fault[stream] && near) begin
+        home <= HOME_BITS'($signed({1'b0, home}) + (home_step >>> HOME_AVERAGE_SHIFT));
+      end else if (running[stream] && !locked[stream] && !acquired) begin
+        home <= {level_average, {HOME_AVERAGE_SHIFT{1'b0}}};
+      end
+    end
+
+    assign distance = $signed({1'b0, level_average}) - $signed({1'b0, home[HOME_BITS-1 -: AVERAGE_BITS]});
+    assign near = distance <= (AVERAGE_BITS+1)'(STEER_START) && distance >= -(AVERAGE_BITS+1)'(STEER_START);
+    assign close = distance <= (AVERAGE_BITS+1)'(STEER_STOP) && distance >= -(AVERAGE_BITS+1)'(STEER_STOP);
+
+    // fault: a slip, or lock lost or the stream enabled once acquisition has ended;
+    // it ends when the stream locks at its home level
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        fault[stream] <= 1'b0;
+      end else if (manual_recovery || restart) begin
+        fault[stream] <= 1'b0;
+      end else if (slip_empty[stream] || slip_full[stream]
+                   || (acquired && (lock_lost[stream] || enabled_now[stream]))) begin
+        fault[stream] <= 1'b1;
+      end else if (lock_gained[stream] && near) begin
+        fault[stream] <= 1'b0;
+      end
+    end
+
+    // steering back to the home level, at the rate-step clamps
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        steer_down[stream] <= 1'b0;
+        steer_up[stream] <= 1'b0;
+      end else if (manual_recovery || restart || !running[stream] || !fault[stream]) begin
+        steer_down[stream] <= 1'b0;
+        steer_up[stream] <= 1'b0;
+      end else if (!near) begin
+        steer_down[stream] <= !distance[AVERAGE_BITS];
+        steer_up[stream] <= distance[AVERAGE_BITS];
+      end else if (close) begin
+        steer_down[stream] <= 1'b0;
+        steer_up[stream] <= 1'b0;
+      end
+    end
+
+    assign steering[stream] = steer_down[stream] || steer_up[stream];
+
+    // cycles since the last steering
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        settle_count <= '0;
+      end else if (steering[stream] || !running[stream]) begin
+        settle_count <= '0;
+      end else if (settle_count != 13'(LOCK_SETTLED_CYCLES)) begin
+        settle_count <= settle_count + 13'd1;
+      end
+    end
+
+    assign settled[stream] = settle_count >= 13'(SETTLED_CYCLES);
+    assign lock_settled[stream] = settle_count == 13'(LOCK_SETTLED_CYCLES);
+  end
+
+  // streams in use
+  // Fewer than two healthy streams of two or more active ones start acquisition
+  // again; otherwise, with fewer than two, every active stream that is not
+  // steered is used.
+  assign active = stream_enable & running;
+  assign healthy = active & ~fault;
+  assign healthy_count = 3'(healthy[0]) + 3'(healthy[1]) + 3'(healthy[2]) + 3'(healthy[3]);
+  assign active_count = 3'(active[0]) + 3'(active[1]) + 3'(active[2]) + 3'(active[3]);
+  assign restart = acquired && !manual_recovery && active_count >= 3'd2 && healthy_count < 3'd2;
+  assign use_next = manual_recovery ? 4'hF
+                  : restart ? active
+                  : (healthy_count >= 3'd2) ? healthy
+                  : active & ~steering;
+  assign use_count = 3'(use_next[0]) + 3'(use_next[1]) + 3'(use_next[2]) + 3'(use_next[3]);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      in_use <= 4'hF;
+      tracking <= 4'hF;
+      integrate <= 4'hF;
+      others_in_use <= {4{2'd3}};
+    end else begin
+      in_use <= use_next;
+      tracking <= manual_recovery ? 4'hF : ~steering;
+      integrate <= manual_recovery ? 4'hF : ~fault | settled;
+      for (int stream = 0; stream < 4; stream++) begin
+        others_in_use[2*stream +: 2] <= 2'(use_count - 3'(use_next[stream]));
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/asrc_top.sv b/rtl/asrc_top.sv
--- a/rtl/asrc_top.sv	2026-12-22 01:10:15.124169234 +0000
+++ b/rtl/asrc_top.sv	2026-12-22 02:31:49.888476754 +0000
@@ -112,6 +112,14 @@
   logic        strobe_symbol_next;
   logic [15:0] strobe_offset_next;
   logic [3:0]  locked;
+  logic [3:0]  in_use;
+  logic [3:0]  tracking;
+  logic [7:0]  others_in_use;
+  logic [3:0]  integrate;
+  logic [3:0]  steer_down;
+  logic [3:0]  steer_up;
+  logic [3:0]  lock_allowed;
+  logic [3:0]  faulted;
 
   // configuration
   logic        request;
@@ -122,6 +130,7 @@
   logic [31:0] reply_data;
   logic [3:0]  stream_enable;
   logic        auto_enable;
+  logic        manual_recovery;
   logic [8:0]  gain_kp_common;
   logic [8:0]  gain_ki_common;
   logic [8:0]  gain_kp_diff;
@@ -356,12 +365,36 @@
       .rst_n       (core_reset_n),
       .error_valid (timing_error_valid[stream]),
       .error       (timing_error[stream]),
-      .running     (running[stream]),
+      .running     (running[stream] && lock_allowed[stream]),
       .threshold   (lock_threshold),
       .locked      (locked[stream])
     );
   end
 
+  // streams in use by the joint estimate
+  asrc_stream_use u_stream_use (
+    .clk             (core_clk),
+    .rst_n           (core_reset_n),
+    .manual_recovery (manual_recovery),
+    .stream_enable   (stream_enable),
+    .running         (running),
+    .locked          (locked),
+    .slip_empty      (slip_empty),
+    .slip_full       (slip_full),
+    .fifo_level0     (fifo_level[0]),
+    .fifo_level1     (fifo_level[1]),
+    .fifo_level2     (fifo_level[2]),
+    .fifo_level3     (fifo_level[3]),
+    .in_use          (in_use),
+    .tracking        (tracking),
+    .integrate       (integrate),
+    .others_in_use   (others_in_use),
+    .steer_down      (steer_down),
+    .steer_up        (steer_up),
+    .lock_allowed    (lock_allowed),
+    .faulted         (faulted)
+  );
+
   asrc_joint_estimator u_estimator (
     .clk            (core_clk),
     .rst_n          (core_reset_n),
@@ -370,6 +403,9 @@
     .error1         (timing_error[1]),
     .error2         (timing_error[2]),
     .error3         (timing_error[3]),
+    .in_use         (in_use),
+    .tracking       (tracking),
+    .others_in_use  (others_in_use),
     .estimate_valid (estimate_valid),
     .common         (common_error),
     .differential0  (differential_error[0]),
@@ -386,6 +422,7 @@
     .rst_n             (core_reset_n),
     .scan_en           (scan_en),
     .input_valid       (estimate_valid),
+    .integrate         (1'b1),
     .error             (common_error),
     .gain_proportional (gain_kp_common),
     .gain_integral     (gain_ki_common),
@@ -424,6 +461,7 @@
       .rst_n             (core_reset_n),
       .scan_en           (scan_en),
       .input_valid       (estimate_valid),
+      .integrate         (integrate[stream]),
       .error             (differential_error[stream]),
       .gain_proportional (gain_kp_diff),
       .gain_integral     (gain_ki_diff),
@@ -441,9 +479,14 @@
       .rate_step    (rate_step_sum[stream])
     );
 
+    // a steered stream reads at a clamp until its level is back home
     always_ff @(posedge core_clk or negedge core_reset_n) begin
       if (!core_reset_n) begin
         rate_step[stream] <= RATE_NOMINAL;
+      end else if (steer_down[stream]) begin
+        rate_step[stream] <= RATE_MAX;
+      end else if (steer_up[stream]) begin
+        rate_step[stream] <= RATE_MIN;
       end else begin
         rate_step[stream] <= rate_step_sum[stream];
       end
@@ -467,6 +510,7 @@
     .stream_enable (stream_enable),
     .auto_enable   (auto_enable),
     .locked        (locked),
+    .faulted       (faulted),
     .base_delay    (base_delay),
     .delay         (delay),
     .eq_data0      (eq_data0),
@@ -508,6 +552,7 @@
     .reply_data     (reply_data),
     .stream_enable  (stream_enable),
     .auto_enable    (auto_enable),
+    .manual_recovery (manual_recovery),
     .gain_kp_common (gain_kp_common),
     .gain_ki_common (gain_ki_common),
     .gain_kp_diff   (gain_kp_diff),
@@ -517,6 +562,7 @@
     .base_delay     (base_delay),
     .running        (running),
     .locked         (locked),
+    .in_use         (in_use),
     .slip_empty     (slip_empty),
     .slip_full      (slip_full),
     .fifo_level0    (fifo_level[0]),
