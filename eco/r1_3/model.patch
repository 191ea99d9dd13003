diff --git a/model/pnc_model.sv b/model/pnc_model.sv
index aa8036a..299937d 100644
--- a/model/pnc_model.sv
+++ b/model/pnc_model.sv
@@ -40,6 +40,60 @@ package pnc_model;
 
   localparam longint SWEEP_TIME_FULL = 65535;
 
+  // GRADES
+  // Both grades run the same sources. A run finds its grade from the core clock period it is given.
+  typedef struct {
+    string       name;
+    int          number;            // PNC_GRADE
+    real         period_ns;         // core_clk
+    int          deadline_rate;     // core cycles per 1,024 samples
+    logic [31:0] grade_word;        // GRADE register
+    int          sweep_bound;       // cycles, trigger sampling edge to the last stream word
+    int          trace_delay_max;   // largest TRACE_DELAY that the bound covers
+    int          spacing;           // trigger spacing of one pulse, cycles
+  } grade_t;
+
+  localparam int    GRADES             = 2;
+  localparam real   PERIOD_TOLERANCE   = 0.01;
+  localparam real   LANE_SAMPLE_NS     = 20.0;
+  localparam real   SWEEP_OVERHEAD     = 8250.0;  // cycles of a sweep besides its trace window
+
+  function automatic grade_t grade_entry(input int index);
+    grade_t grade;
+    if (index == 1) begin
+      grade = '{name: "pnc133", number: 133, period_ns: 7.5, deadline_rate: 2867, grade_word: 32'h0000_0001,
+                sweep_bound: 11111, trace_delay_max: 45, spacing: 11111};
+    end else begin
+      grade = '{name: "pnc", number: 115, period_ns: 8.7, deadline_rate: 2473, grade_word: 32'h0000_0000,
+                sweep_bound: 11500, trace_delay_max: 380, spacing: 11500};
+    end
+    return grade;
+  endfunction
+
+  // Index of the grade whose core period is within 1% of the given one, or -1.
+  function automatic int grade_of_period(input real period_ns);
+    real error;
+    for (int index = 0; index < GRADES; index++) begin
+      error = period_ns / grade_entry(index).period_ns - 1.0;
+      if (error <= PERIOD_TOLERANCE && error >= -PERIOD_TOLERANCE) begin
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // A window of delay + length samples is lost this many core cycles after the trigger cycle.
+  function automatic longint window_deadline(input grade_t grade, input int delay, input int length);
+    return (longint'(delay) + longint'(length)) * longint'(grade.deadline_rate) / 1024;
+  endfunction
+
+  // Sweep time with the stream ready, the reference window closing first and the previous compression ended: the
+  // trace window at 20 ns a sample, then a fixed part, mostly the 8,192 cycles of compression. The fixed part is
+  // taken from the 10,981 cycles of pnc133 at TRACE_DELAY 0, less its 2,731 cycles of trace capture.
+  function automatic real sweep_time_nominal(input real period_ns, input int trace_delay);
+    return SWEEP_OVERHEAD + real'(trace_delay + TRACE_LENGTH) * LANE_SAMPLE_NS / period_ns;
+  endfunction
+
   // WIDTH HELPERS
   function automatic longint wrap(input longint value, input int width);
     longint shifted;
@@ -325,6 +379,12 @@ package pnc_model;
     return next;
   endfunction
 
+  // TRIGGER COUNTERS
+  // TRIG_ACCEPTED and TRIG_DROPPED keep 16 bits and wrap, so 65,536 more triggers read as none.
+  function automatic logic [15:0] trigger_count_after(input logic [15:0] count, input longint triggers);
+    return count + 16'(triggers);
+  endfunction
+
   // TRIGGER DROPPED FLAG
   // STATUS bit 9 (from release 1.2) as it stands after one rising core edge, from the flag before that edge. A core
   // reset clears it. A drop counted at the edge sets it; a register write to STATUS landing at the edge (the edge
