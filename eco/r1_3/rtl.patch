diff --git a/rtl/pnc.v b/rtl/pnc.v
index 82a8339..89d5db0 100644
--- a/rtl/pnc.v
+++ b/rtl/pnc.v
@@ -1,4 +1,10 @@
 // Sicamous-PNC top level: frequency-sweep phase-noise compensator.
+//
+// GRADE
+// One source serves both grades of the block. The define PNC_GRADE, which each design description
+// names, chooses the grade at synthesis: 115 for pnc (115 MHz core clock, release 1.2) and 133 for
+// pnc133 (133.3 MHz). It sets the window deadline rate and the GRADE register; at 115 the logic is
+// that of release 1.2.
 module pnc #(
     parameter LANES = 4
 ) (
@@ -43,6 +49,9 @@ module pnc #(
     output wire        pt_out_valid
 );
 
+    // GRADE: the core clock in MHz, 115 or 133
+    localparam integer CORE_MHZ = `PNC_GRADE;
+
     // CLOCK MUXES
     wire clk;
     wire lane_a_clk_int;
@@ -262,7 +271,9 @@ module pnc #(
     wire [31:0] last_trace_index;
     wire [31:0] last_ref_index;
 
-    sweep_ctrl u_sweep_ctrl (
+    sweep_ctrl #(
+        .CORE_MHZ            (CORE_MHZ)
+    ) u_sweep_ctrl (
         .clk                 (clk),
         .rst_n               (rst_n),
         .sweep_trig          (sweep_trig),
@@ -647,7 +658,9 @@ module pnc #(
     wire [8:0]  out_q_ram_addr;
     wire [63:0] out_q_ram_wdata;
 
-    reg_if u_reg_if (
+    reg_if #(
+        .CORE_MHZ          (CORE_MHZ)
+    ) u_reg_if (
         .clk               (clk),
         .rst_n             (rst_n),
         .reg_req           (reg_req),
diff --git a/rtl/reg_if.v b/rtl/reg_if.v
index 1b95e93..908adf2 100644
--- a/rtl/reg_if.v
+++ b/rtl/reg_if.v
@@ -1,5 +1,7 @@
 // Register interface: host handshake, register file, SRAM windows and host arbitration on every SRAM port.
-module reg_if (
+module reg_if #(
+    parameter integer CORE_MHZ = 115   // grade: the core clock in MHz, 115 or 133
+) (
     input  wire        clk,
     input  wire        rst_n,
 
@@ -120,6 +122,10 @@ module reg_if (
     localparam [23:0] BLOCK_ID = 24'h504E43;
     localparam [7:0]  REVISION = 8'h03;
 
+    // GRADE reads 1 at the 133 MHz grade and 0 at the 115 MHz grade, as its address read in
+    // release 1.2, where it mapped to nothing.
+    localparam [31:0] GRADE_WORD = (CORE_MHZ == 133) ? 32'd1 : 32'd0;
+
     // Host access targets
     localparam [2:0] TARGET_REGISTER = 3'd0;
     localparam [2:0] TARGET_KERNEL   = 3'd1;
@@ -414,6 +420,7 @@ module reg_if (
                 8'h14: register_word = lane_b_count;
                 8'h15: register_word = {16'd0, kernel_latency};
                 8'h16: register_word = sweep_cycles;
+                8'h17: register_word = GRADE_WORD;
                 8'h18: register_word = last_sweep;
                 8'h19: register_word = last_trace_index;
                 8'h1A: register_word = last_ref_index;
diff --git a/rtl/sweep_ctrl.v b/rtl/sweep_ctrl.v
index aa83ff2..dcc8d3f 100644
--- a/rtl/sweep_ctrl.v
+++ b/rtl/sweep_ctrl.v
@@ -1,5 +1,7 @@
 // Sweep control: trigger, capture windows, estimator and compression sequencing, sweep records.
-module sweep_ctrl (
+module sweep_ctrl #(
+    parameter integer CORE_MHZ = 115   // grade: the core clock in MHz, 115 or 133
+) (
     input  wire        clk,
     input  wire        rst_n,
 
@@ -99,7 +101,9 @@ module sweep_ctrl (
 
     localparam [10:0] TRACE_LENGTH = 11'd1024;
     localparam [8:0]  REF_LENGTH   = 9'd289;
-    localparam [11:0] DEADLINE_RATE = 12'd2473;   // window core cycles per 1,024 samples
+    // Window core cycles per 1,024 samples, 5% over the lane's 20 ns a sample at the grade's core clock:
+    // 2,473 at 115 MHz (8.7 ns) and 2,867 at 133.3 MHz (7.5 ns).
+    localparam [11:0] DEADLINE_RATE = (CORE_MHZ == 133) ? 12'd2867 : 12'd2473;
 
     // TRIGGER EDGE
     reg trig_pin;
@@ -165,10 +169,10 @@ module sweep_ctrl (
 
     // DEADLINE
     // A window of span samples is late in cycle c after the trigger cycle when c x 1024 exceeds
-    // span x 2473. The budget counts whole samples of 2473/1024 cycles, and the remainder is
-    // kept in units of 1/1024 cycle, so no multiplier is needed.
-    reg  [16:0] budget;       // floor(c x 1024 / 2473)
-    reg  [11:0] remainder;    // (c x 1024) mod 2473
+    // span x DEADLINE_RATE. The budget counts whole samples of DEADLINE_RATE/1024 cycles, and the
+    // remainder is kept in units of 1/1024 cycle, so no multiplier is needed.
+    reg  [16:0] budget;       // floor(c x 1024 / DEADLINE_RATE)
+    reg  [11:0] remainder;    // (c x 1024) mod DEADLINE_RATE
     wire [12:0] remainder_step = {1'b0, remainder} + 13'd1024;
     wire        budget_carry   = (remainder_step >= {1'b0, DEADLINE_RATE});
 
