diff --git a/model/pnc_model.sv b/model/pnc_model.sv
index 4cec476..172f41e 100644
--- a/model/pnc_model.sv
+++ b/model/pnc_model.sv
@@ -32,6 +32,14 @@ package pnc_model;
     logic [31:0] nom_curve;
   } settings_t;
 
+  // Sweep time as SWEEP_CYCLES reads it: [15:0] the published sweep's time, [31:16] the longest since the core reset.
+  typedef struct packed {
+    logic [15:0] most;
+    logic [15:0] last;
+  } sweep_time_t;
+
+  localparam longint SWEEP_TIME_FULL = 65535;
+
   // WIDTH HELPERS
   function automatic longint wrap(input longint value, input int width);
     longint shifted;
@@ -299,6 +307,24 @@ package pnc_model;
     end
   endfunction
 
+  // SWEEP TIME
+  // A core reset clears both fields. A sweep publishes its time, in core cycles from its trigger's sampling edge to
+  // the edge that transfers its last stream word, saturated at 65,535, and the longest time keeps the larger one.
+  // Dropped triggers and sweeps lost to a core reset publish nothing, so the caller does not publish them.
+  function automatic sweep_time_t sweep_time_reset();
+    return '0;
+  endfunction
+
+  function automatic sweep_time_t sweep_time_publish(input sweep_time_t state, input longint cycles);
+    sweep_time_t next;
+    next = state;
+    next.last = (cycles >= SWEEP_TIME_FULL) ? 16'hFFFF : (cycles <= 0) ? 16'd0 : 16'(cycles);
+    if (next.last > next.most) begin
+      next.most = next.last;
+    end
+    return next;
+  endfunction
+
   // WHOLE SWEEP
   // A lost reference skips the estimator, and the kernel and residual outputs then hold what the sweep used.
   function automatic void sweep(input trace_t trace, input int taken, input reference_t r, input logic ref_lost,
