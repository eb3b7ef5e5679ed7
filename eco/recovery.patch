diff -ru a/rtl/asrc_pkg.sv b/rtl/asrc_pkg.sv
--- a/rtl/asrc_pkg.sv
+++ b/rtl/asrc_pkg.sv
@@ -28,6 +28,13 @@
   localparam int HOME_AVERAGE_SHIFT = 13;
   localparam int STEER_START = 18;
   localparam int STEER_STOP = 4;
+  // Steering ends once the distance lies within -16..15, since the averaged level lags the
+  // level by about 18 when steered up. Home follows while bits 8 to 5 of the distance are all
+  // equal, so that the loops' settling after an early lock cannot leave it behind.
+  localparam int STEER_STOP_LOW = -16;
+  localparam int STEER_STOP_HIGH = 15;
+  localparam int HOME_FOLLOW_LOW = 5;
+  localparam int HOME_FOLLOW_HIGH = 8;
   localparam int ACQUIRED_CYCLES = 4096;
   localparam int SETTLED_CYCLES = 512;
   localparam int LOCK_SETTLED_CYCLES = 4096;
diff -ru a/rtl/asrc_stream_use.sv b/rtl/asrc_stream_use.sv
--- a/rtl/asrc_stream_use.sv
+++ b/rtl/asrc_stream_use.sv
@@ -118,6 +118,7 @@
     logic signed [AVERAGE_BITS:0] distance;
     logic                      near;
     logic                      close;
+    logic                      follow;
     logic [12:0]               settle_count;
 
     // level averaged over about 16 cycles, in 1/16 word
@@ -132,13 +133,13 @@
     end
 
     // home level: the averaged level of the healthy stream, followed slowly once it is
-    // locked and near it, directly while it acquires, and held through a fault
+    // locked and within the follow window, directly while it acquires, and held through a fault
     assign home_step = $signed({1'b0, level_average, {HOME_AVERAGE_SHIFT{1'b0}}}) - $signed({1'b0, home});
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         home <= HOME_BITS'(FIFO_START_LEVEL) << (LEVEL_FRACTION + HOME_AVERAGE_SHIFT);
-      end else if (running[stream] && locked[stream] && !fault[stream] && near) begin
+      end else if (running[stream] && locked[stream] && !fault[stream] && follow) begin
         home <= HOME_BITS'($signed({1'b0, home}) + (home_step >>> HOME_AVERAGE_SHIFT));
       end else if (running[stream] && !locked[stream] && !acquired) begin
         home <= {level_average, {HOME_AVERAGE_SHIFT{1'b0}}};
@@ -147,7 +148,8 @@
 
     assign distance = $signed({1'b0, level_average}) - $signed({1'b0, home[HOME_BITS-1 -: AVERAGE_BITS]});
     assign near = distance <= (AVERAGE_BITS+1)'(STEER_START) && distance >= -(AVERAGE_BITS+1)'(STEER_START);
-    assign close = distance <= (AVERAGE_BITS+1)'(STEER_STOP) && distance >= -(AVERAGE_BITS+1)'(STEER_STOP);
+    assign close = distance <= (AVERAGE_BITS+1)'(STEER_STOP_HIGH) && distance >= (AVERAGE_BITS+1)'(STEER_STOP_LOW);
+    assign follow = distance[HOME_FOLLOW_HIGH:HOME_FOLLOW_LOW] == '0 || distance[HOME_FOLLOW_HIGH:HOME_FOLLOW_LOW] == '1;
 
     // fault: a slip, or lock lost or the stream enabled once acquisition has ended;
     // it ends when the stream locks at its home level
