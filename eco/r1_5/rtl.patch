diff --git a/rtl/pnc.v b/rtl/pnc.v
index 89d5db0..659afe2 100644
--- a/rtl/pnc.v
+++ b/rtl/pnc.v
@@ -2,9 +2,8 @@
 //
 // GRADE
 // One source serves both grades of the block. The define PNC_GRADE, which each design description
-// names, chooses the grade at synthesis: 115 for pnc (115 MHz core clock, release 1.2) and 133 for
-// pnc133 (133.3 MHz). It sets the window deadline rate and the GRADE register; at 115 the logic is
-// that of release 1.2.
+// names, chooses the grade at synthesis: 115 for pnc (115 MHz core clock) and 133 for pnc133
+// (133.3 MHz). It sets the window deadline rate and the GRADE register.
 module pnc #(
     parameter LANES = 4
 ) (
@@ -79,11 +78,12 @@ module pnc #(
     );
 
     // RESET SYNCHRONIZERS
+    // Each release is synchronized once in each domain that it clears, so two synchronizers cannot
+    // take one release at different edges. A lane's receiver and FIFO write side share one, and the
+    // core takes the lane reset alone, since the core reset already clears the FIFO's read side.
     wire rst_n;
-    wire lane_a_rx_rst_n;
     wire lane_a_wr_rst_n;
     wire lane_a_rd_rst_n;
-    wire lane_b_rx_rst_n;
     wire lane_b_wr_rst_n;
     wire lane_b_rd_rst_n;
     wire lane_a_fifo_rst_in_n = lane_a_rst_n & core_rst_n;
@@ -96,13 +96,6 @@ module pnc #(
         .rst_out_n (rst_n)
     );
 
-    reset_sync u_lane_a_rx_rst_sync (
-        .clk       (lane_a_clk_int),
-        .rst_in_n  (lane_a_rst_n),
-        .test_mode (test_mode),
-        .rst_out_n (lane_a_rx_rst_n)
-    );
-
     reset_sync u_lane_a_wr_rst_sync (
         .clk       (lane_a_clk_int),
         .rst_in_n  (lane_a_fifo_rst_in_n),
@@ -112,18 +105,11 @@ module pnc #(
 
     reset_sync u_lane_a_rd_rst_sync (
         .clk       (clk),
-        .rst_in_n  (lane_a_fifo_rst_in_n),
+        .rst_in_n  (lane_a_rst_n),
         .test_mode (test_mode),
         .rst_out_n (lane_a_rd_rst_n)
     );
 
-    reset_sync u_lane_b_rx_rst_sync (
-        .clk       (lane_b_clk_int),
-        .rst_in_n  (lane_b_rst_n),
-        .test_mode (test_mode),
-        .rst_out_n (lane_b_rx_rst_n)
-    );
-
     reset_sync u_lane_b_wr_rst_sync (
         .clk       (lane_b_clk_int),
         .rst_in_n  (lane_b_fifo_rst_in_n),
@@ -133,7 +119,7 @@ module pnc #(
 
     reset_sync u_lane_b_rd_rst_sync (
         .clk       (clk),
-        .rst_in_n  (lane_b_fifo_rst_in_n),
+        .rst_in_n  (lane_b_rst_n),
         .test_mode (test_mode),
         .rst_out_n (lane_b_rd_rst_n)
     );
@@ -171,14 +157,14 @@ module pnc #(
 
     lane_rx u_lane_a_rx (
         .clk    (lane_a_clk_int),
-        .rst_n  (lane_a_rx_rst_n),
+        .rst_n  (lane_a_wr_rst_n),
         .data   (lane_a_data),
         .sample (lane_a_sample)
     );
 
     lane_rx u_lane_b_rx (
         .clk    (lane_b_clk_int),
-        .rst_n  (lane_b_rx_rst_n),
+        .rst_n  (lane_b_wr_rst_n),
         .data   (lane_b_data),
         .sample (lane_b_sample)
     );
diff --git a/rtl/sweep_ctrl.v b/rtl/sweep_ctrl.v
index dcc8d3f..9fcd826 100644
--- a/rtl/sweep_ctrl.v
+++ b/rtl/sweep_ctrl.v
@@ -101,8 +101,8 @@ module sweep_ctrl #(
 
     localparam [10:0] TRACE_LENGTH = 11'd1024;
     localparam [8:0]  REF_LENGTH   = 9'd289;
-    // Window core cycles per 1,024 samples, 5% over the lane's 20 ns a sample at the grade's core clock:
-    // 2,473 at 115 MHz (8.7 ns) and 2,867 at 133.3 MHz (7.5 ns).
+    // Window core cycles per 1,024 samples: 2,473 at 115 MHz, 5% over 2.3 core cycles a sample, and
+    // 2,867 at 133.3 MHz, 5% over the 2.67 core cycles of the lane's 20 ns.
     localparam [11:0] DEADLINE_RATE = (CORE_MHZ == 133) ? 12'd2867 : 12'd2473;
 
     // TRIGGER EDGE
