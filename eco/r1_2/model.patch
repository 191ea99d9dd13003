diff --git a/model/pnc_model.sv b/model/pnc_model.sv
index 172f41e..aa8036a 100644
--- a/model/pnc_model.sv
+++ b/model/pnc_model.sv
@@ -325,6 +325,28 @@ package pnc_model;
     return next;
   endfunction
 
+  // TRIGGER DROPPED FLAG
+  // STATUS bit 9 (from release 1.2) as it stands after one rising core edge, from the flag before that edge. A core
+  // reset clears it. A drop counted at the edge sets it; a register write to STATUS landing at the edge (the edge
+  // that ends its acknowledge cycle) clears it when bit 9 of the write data is 1. A drop at the clearing edge wins, a
+  // write with bit 9 at 0 leaves the flag as it is, and bit 8 of the write data has no part in it.
+  localparam int TRIGGER_DROPPED_BIT = 9;
+
+  function automatic logic trigger_dropped_reset();
+    return 1'b0;
+  endfunction
+
+  function automatic logic trigger_dropped_next(input logic flag, input logic drop_counted, input logic status_write,
+                                                input logic [31:0] write_data);
+    if (drop_counted) begin
+      return 1'b1;
+    end
+    if (status_write && write_data[TRIGGER_DROPPED_BIT]) begin
+      return 1'b0;
+    end
+    return flag;
+  endfunction
+
   // WHOLE SWEEP
   // A lost reference skips the estimator, and the kernel and residual outputs then hold what the sweep used.
   function automatic void sweep(input trace_t trace, input int taken, input reference_t r, input logic ref_lost,
