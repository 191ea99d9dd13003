diff --git a/rtl/pnc.v b/rtl/pnc.v
index 1db9dfc..82a8339 100644
--- a/rtl/pnc.v
+++ b/rtl/pnc.v
@@ -253,6 +253,7 @@ module pnc #(
     wire        stream_draining;
     wire [15:0] trig_accepted;
     wire [15:0] trig_dropped;
+    wire        trig_drop_counted;
     wire [31:0] lane_a_count;
     wire [31:0] lane_b_count;
     wire [15:0] kernel_latency;
@@ -325,6 +326,7 @@ module pnc #(
         .stream_draining     (stream_draining),
         .trig_accepted       (trig_accepted),
         .trig_dropped        (trig_dropped),
+        .trig_drop_counted   (trig_drop_counted),
         .lane_a_count        (lane_a_count),
         .lane_b_count        (lane_b_count),
         .kernel_latency      (kernel_latency),
@@ -673,6 +675,7 @@ module pnc #(
         .stream_draining   (stream_draining),
         .trig_accepted     (trig_accepted),
         .trig_dropped      (trig_dropped),
+        .trig_drop_counted (trig_drop_counted),
         .lane_a_count      (lane_a_count),
         .lane_b_count      (lane_b_count),
         .kernel_latency    (kernel_latency),
diff --git a/rtl/reg_if.v b/rtl/reg_if.v
index 5dc5e6b..1b95e93 100644
--- a/rtl/reg_if.v
+++ b/rtl/reg_if.v
@@ -33,6 +33,7 @@ module reg_if (
     input  wire        stream_draining,
     input  wire [15:0] trig_accepted,
     input  wire [15:0] trig_dropped,
+    input  wire        trig_drop_counted,
     input  wire [31:0] lane_a_count,
     input  wire [31:0] lane_b_count,
     input  wire [15:0] kernel_latency,
@@ -117,7 +118,7 @@ module reg_if (
 );
 
     localparam [23:0] BLOCK_ID = 24'h504E43;
-    localparam [7:0]  REVISION = 8'h02;
+    localparam [7:0]  REVISION = 8'h03;
 
     // Host access targets
     localparam [2:0] TARGET_REGISTER = 3'd0;
@@ -387,6 +388,7 @@ module reg_if (
     reg [31:0] read_high;
     reg [2:0]  nominal_active;
     reg        kernel_write_dropped;
+    reg        trigger_dropped;
     reg [31:0] register_word;
 
     always @(*) begin
@@ -404,7 +406,7 @@ module reg_if (
                 8'h08: register_word = {16'd0, cfg_gain};
                 8'h09: register_word = cfg_nom_rate;
                 8'h0A: register_word = cfg_nom_curve;
-                8'h10: register_word = {23'd0, kernel_write_dropped, nominal_active, stream_draining,
+                8'h10: register_word = {22'd0, trigger_dropped, kernel_write_dropped, nominal_active, stream_draining,
                                         comp_running, est_busy, ref_open, trace_open};
                 8'h11: register_word = {16'd0, trig_accepted};
                 8'h12: register_word = {16'd0, trig_dropped};
@@ -495,10 +497,15 @@ module reg_if (
     // keeps the slot it latched at its start.
     wire dropped_clear = register_write & (cmd_addr[7:0] == 8'h10) & cmd_wdata[8];
 
+    // TRIGGER_DROPPED is set by the pulse at which TRIG_DROPPED counts, and a write of one to bit 9
+    // clears it. A drop at the clearing edge wins, so no drop is lost.
+    wire trigger_clear = register_write & (cmd_addr[7:0] == 8'h10) & cmd_wdata[9];
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             nominal_active       <= 3'd0;
             kernel_write_dropped <= 1'b0;
+            trigger_dropped      <= 1'b0;
         end else begin
             if (!comp_running) begin
                 nominal_active <= cfg_nominal_slot;
@@ -509,6 +516,12 @@ module reg_if (
             end else if (dropped_clear) begin
                 kernel_write_dropped <= 1'b0;
             end
+
+            if (trig_drop_counted) begin
+                trigger_dropped <= 1'b1;
+            end else if (trigger_clear) begin
+                trigger_dropped <= 1'b0;
+            end
         end
     end
 
diff --git a/rtl/sweep_ctrl.v b/rtl/sweep_ctrl.v
index 70f501c..aa83ff2 100644
--- a/rtl/sweep_ctrl.v
+++ b/rtl/sweep_ctrl.v
@@ -87,6 +87,7 @@ module sweep_ctrl (
     output wire        stream_draining,
     output reg  [15:0] trig_accepted,
     output reg  [15:0] trig_dropped,
+    output wire        trig_drop_counted,
     output reg  [31:0] lane_a_count,
     output reg  [31:0] lane_b_count,
     output reg  [15:0] kernel_latency,
@@ -122,6 +123,10 @@ module sweep_ctrl (
     wire        trig_drop   = trace_open | ref_open | est_busy | bank_busy[sweep_number[0]];
     wire        trig_accept = trig_cycle & ~trig_drop;
 
+    // A dropped trigger is counted at the edge that ends its trigger cycle, and the same pulse sets
+    // the sticky STATUS.TRIGGER_DROPPED.
+    assign trig_drop_counted = trig_cycle & trig_drop;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sweep_number  <= 16'd0;
@@ -133,7 +138,7 @@ module sweep_ctrl (
                 trig_accepted <= trig_accepted + 16'd1;
             end
 
-            if (trig_cycle && trig_drop) begin
+            if (trig_drop_counted) begin
                 trig_dropped <= trig_dropped + 16'd1;
             end
         end
