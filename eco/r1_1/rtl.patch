diff --git a/rtl/pnc.v b/rtl/pnc.v
index c479ebc..1db9dfc 100644
--- a/rtl/pnc.v
+++ b/rtl/pnc.v
@@ -257,6 +257,7 @@ module pnc #(
     wire [31:0] lane_b_count;
     wire [15:0] kernel_latency;
     wire [31:0] last_sweep;
+    wire [31:0] sweep_cycles;
     wire [31:0] last_trace_index;
     wire [31:0] last_ref_index;
 
@@ -328,6 +329,7 @@ module pnc #(
         .lane_b_count        (lane_b_count),
         .kernel_latency      (kernel_latency),
         .last_sweep          (last_sweep),
+        .sweep_cycles        (sweep_cycles),
         .last_trace_index    (last_trace_index),
         .last_ref_index      (last_ref_index)
     );
@@ -675,6 +677,7 @@ module pnc #(
         .lane_b_count      (lane_b_count),
         .kernel_latency    (kernel_latency),
         .last_sweep        (last_sweep),
+        .sweep_cycles      (sweep_cycles),
         .last_trace_index  (last_trace_index),
         .last_ref_index    (last_ref_index),
         .kernel_wr_en      (kernel_wr_en),
diff --git a/rtl/reg_if.v b/rtl/reg_if.v
index 6bdafc8..5dc5e6b 100644
--- a/rtl/reg_if.v
+++ b/rtl/reg_if.v
@@ -37,6 +37,7 @@ module reg_if (
     input  wire [31:0] lane_b_count,
     input  wire [15:0] kernel_latency,
     input  wire [31:0] last_sweep,
+    input  wire [31:0] sweep_cycles,
     input  wire [31:0] last_trace_index,
     input  wire [31:0] last_ref_index,
 
@@ -115,7 +116,8 @@ module reg_if (
     input  wire [63:0] out_q_ram_rdata
 );
 
-    localparam [31:0] BLOCK_ID = 32'h504E4301;
+    localparam [23:0] BLOCK_ID = 24'h504E43;
+    localparam [7:0]  REVISION = 8'h02;
 
     // Host access targets
     localparam [2:0] TARGET_REGISTER = 3'd0;
@@ -372,6 +374,15 @@ module reg_if (
     wire window_has_high = (cmd_target == TARGET_BANK0) | (cmd_target == TARGET_BANK1)
                          | (cmd_target == TARGET_OUT_I) | (cmd_target == TARGET_OUT_Q);
 
+    // REVISION
+    wire [7:0] revision_value;
+
+    revision #(
+        .VALUE (REVISION)
+    ) u_revision (
+        .value (revision_value)
+    );
+
     // REGISTER READ
     reg [31:0] read_high;
     reg [2:0]  nominal_active;
@@ -382,7 +393,7 @@ module reg_if (
         register_word = 32'd0;
         if (cmd_addr[11:8] == 4'h0) begin
             case (cmd_addr[7:0])
-                8'h00: register_word = BLOCK_ID;
+                8'h00: register_word = {BLOCK_ID, revision_value};
                 8'h01: register_word = {25'd0, cfg_nominal_slot, 3'd0, cfg_force_nominal};
                 8'h02: register_word = {16'd0, cfg_trace_delay};
                 8'h03: register_word = {16'd0, cfg_ref_delay};
@@ -400,6 +411,7 @@ module reg_if (
                 8'h13: register_word = lane_a_count;
                 8'h14: register_word = lane_b_count;
                 8'h15: register_word = {16'd0, kernel_latency};
+                8'h16: register_word = sweep_cycles;
                 8'h18: register_word = last_sweep;
                 8'h19: register_word = last_trace_index;
                 8'h1A: register_word = last_ref_index;
diff --git a/rtl/revision.v b/rtl/revision.v
new file mode 100644
index 0000000..8c265f3
--- /dev/null
+++ b/rtl/revision.v
@@ -0,0 +1,24 @@
+// Revision byte, one tie cell a bit, so a metal-only change can step it.
+module revision #(
+    parameter [7:0] VALUE = 8'h00
+) (
+    output wire [7:0] value
+);
+
+    genvar bit_index;
+
+    generate
+        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
+            if (VALUE[bit_index]) begin : g_tie
+                sg13g2_tiehi u_cell (
+                    .L_HI (value[bit_index])
+                );
+            end else begin : g_tie
+                sg13g2_tielo u_cell (
+                    .L_LO (value[bit_index])
+                );
+            end
+        end
+    endgenerate
+
+endmodule
diff --git a/rtl/sweep_ctrl.v b/rtl/sweep_ctrl.v
index 2da5415..70f501c 100644
--- a/rtl/sweep_ctrl.v
+++ b/rtl/sweep_ctrl.v
@@ -91,6 +91,7 @@ module sweep_ctrl (
     output reg  [31:0] lane_b_count,
     output reg  [15:0] kernel_latency,
     output wire [31:0] last_sweep,
+    output wire [31:0] sweep_cycles,
     output wire [31:0] last_trace_index,
     output wire [31:0] last_ref_index
 );
@@ -585,6 +586,15 @@ module sweep_ctrl (
 
     assign stream_draining = (comp_started_count != record_read);
 
+    // SWEEP TIME
+    sweep_timer u_sweep_timer (
+        .clk           (clk),
+        .rst_n         (rst_n),
+        .trig_accept   (trig_accept),
+        .last_accepted (last_accepted),
+        .sweep_cycles  (sweep_cycles)
+    );
+
     always @(posedge clk) begin
         assert (!rst_n || !(comp_go && (comp_started_count - record_read) == 2'd3))
         else $error("sweep_ctrl: a fourth sweep record would overwrite the published one");
diff --git a/rtl/sweep_timer.v b/rtl/sweep_timer.v
new file mode 100644
index 0000000..bc63c12
--- /dev/null
+++ b/rtl/sweep_timer.v
@@ -0,0 +1,71 @@
+// Sweep time from trigger to last stream word, for each sweep in flight, published with the sweep record.
+module sweep_timer (
+    input  wire        clk,
+    input  wire        rst_n,
+    input  wire        trig_accept,      // trigger cycle of an accepted sweep
+    input  wire        last_accepted,    // cycle after the transfer of a sweep's last word
+    output wire [31:0] sweep_cycles
+);
+
+    localparam [15:0] FULL = 16'hFFFF;
+
+    // SWEEPS IN FLIGHT
+    // Sweeps are accepted and published in number order, so two pointers select the counters.
+    reg [1:0]  accept_slot;
+    reg [1:0]  publish_slot;
+    reg [15:0] age [0:3];
+
+    integer slot;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            accept_slot  <= 2'd0;
+            publish_slot <= 2'd0;
+        end else begin
+            if (trig_accept) begin
+                accept_slot <= accept_slot + 2'd1;
+            end
+            if (last_accepted) begin
+                publish_slot <= publish_slot + 2'd1;
+            end
+        end
+    end
+
+    // The count starts at 1 at the end of the trigger cycle, one cycle after the sampling edge.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            for (slot = 0; slot < 4; slot = slot + 1) begin
+                age[slot] <= 16'd0;
+            end
+        end else begin
+            for (slot = 0; slot < 4; slot = slot + 1) begin
+                if (trig_accept && accept_slot == slot[1:0]) begin
+                    age[slot] <= 16'd1;
+                end else if (age[slot] != FULL) begin
+                    age[slot] <= age[slot] + 16'd1;
+                end
+            end
+        end
+    end
+
+    // PUBLISHED TIME AND LONGEST TIME
+    reg [15:0] last_cycles;
+    reg [15:0] most_cycles;
+
+    wire [15:0] finished = age[publish_slot];
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            last_cycles <= 16'd0;
+            most_cycles <= 16'd0;
+        end else if (last_accepted) begin
+            last_cycles <= finished;
+            if (finished > most_cycles) begin
+                most_cycles <= finished;
+            end
+        end
+    end
+
+    assign sweep_cycles = {most_cycles, last_cycles};
+
+endmodule
