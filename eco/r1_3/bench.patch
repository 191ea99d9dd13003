diff --git a/tb/pnc_tb.sv b/tb/pnc_tb.sv
index 77b30f3..464702a 100644
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -24,6 +24,7 @@ module pnc_tb;
   localparam logic [11:0] LANE_B_COUNT_ADDR     = 12'h014;
   localparam logic [11:0] KERNEL_LATENCY_ADDR   = 12'h015;
   localparam logic [11:0] SWEEP_CYCLES_ADDR     = 12'h016;
+  localparam logic [11:0] GRADE_ADDR            = 12'h017;
   localparam logic [11:0] LAST_SWEEP_ADDR       = 12'h018;
   localparam logic [11:0] LAST_TRACE_INDEX_ADDR = 12'h019;
   localparam logic [11:0] LAST_REF_INDEX_ADDR   = 12'h01A;
@@ -44,9 +45,7 @@ module pnc_tb;
   localparam realtime POP_LATENCY    = 90.0;    // longest write-to-pop time the index checks allow
   localparam real     CURVE_LIMIT    = 2.5e-4;  // turns
   localparam int      KERNEL_BOUND   = 200;
-  localparam int      SWEEP_BOUND    = 11500;
   localparam int      WINDOW_BOUND   = 40;
-  localparam int      SPACING        = 11500;
 
   // DUT PORTS
   logic        core_clk     = 1'b0;
@@ -83,6 +82,7 @@ module pnc_tb;
   // RUN STATE
   string   test_name = "workload";
   realtime core_period = 8.7;
+  grade_t  grade;                   // from the core period, which selects it
   realtime core_phase = 0.0;
   realtime drive_delay = 1.0;
   int      errors = 0;
@@ -525,6 +525,7 @@ module pnc_tb;
   function automatic logic [31:0] reset_value(input logic [11:0] address);
     case (address)
       ID_ADDR:            return ID_VALUE;
+      GRADE_ADDR:         return grade.grade_word;
       REF_MIN_ADDR:       return 32'h0000_0100;
       REF_LOW_LIMIT_ADDR: return 32'h0000_0020;
       DESKEW_ADDR:        return 32'h0000_0040;
@@ -1129,7 +1130,7 @@ module pnc_tb;
 
   // Latest time by which the kernel of a sweep is written: the reference deadline plus the kernel bound.
   function automatic longint kernel_ready_cycle(input int id);
-    return sw_trig_cycle[id] + 1 + longint'((sw_ref_delay[id] + REF_LENGTH) * 2473 / 1024) + KERNEL_BOUND + 10;
+    return sw_trig_cycle[id] + 1 + window_deadline(grade, sw_ref_delay[id], REF_LENGTH) + KERNEL_BOUND + 10;
   endfunction
 
   // SRAM WINDOW READS
@@ -1622,6 +1623,7 @@ module pnc_tb;
     for (int a = 0; a <= 12'h00A; a++) begin
       reg_expect(12'(a), (a == 0) ? 32'hFFFF_FFFF : register_mask(12'(a)), reset_value(12'(a)), "reset value");
     end
+    reg_expect(GRADE_ADDR, 32'hFFFF_FFFF, grade.grade_word, "GRADE after reset");
     reg_expect(STATUS_ADDR, sweep_open ? 32'h0000_01E0 : 32'h0000_01FF, 32'h0, "STATUS after reset");
     reg_expect(TRIG_DROPPED_ADDR, 32'h0000_FFFF, 32'h0, "TRIG_DROPPED after reset");
     reg_expect(TRIG_ACCEPTED_ADDR, 32'h0000_FFFF, 32'(accepted_count), "TRIG_ACCEPTED after reset");
@@ -1832,6 +1834,7 @@ module pnc_tb;
       wait_cycles(20);
       reg_expect(STATUS_ADDR, 32'h0000_001F, 32'h0, "STATUS at the end of the run");
       reg_expect(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, "ID at the end of the run");
+      reg_expect(GRADE_ADDR, 32'hFFFF_FFFF, grade.grade_word, "GRADE at the end of the run");
       reg_expect(TRIG_ACCEPTED_ADDR, 32'h0000_FFFF, 32'(accepted_count), "TRIG_ACCEPTED at the end of the run");
       reg_expect(TRIG_DROPPED_ADDR, 32'h0000_FFFF, 32'(dropped_count), "TRIG_DROPPED at the end of the run");
       check_lane_count(0);
@@ -1863,7 +1866,9 @@ module pnc_tb;
       "passthrough":  return 10000;
       "sram_windows": return 40000;
       "dr4_backpressure": return 220000;
-      "dr6_clock_stop": return 220000;
+      "dr5_triggers": return 260000;
+      "lane_loss": return 80000;
+      "dr6_clock_stop": return 70000 + window_deadline(grade, 65535, REF_LENGTH);
       default:        return 60000;
     endcase
   endfunction
@@ -2019,7 +2024,7 @@ module pnc_tb;
     int      first_edge;
     sampling = cycle + 40;
     delay = int'(shadow[REF_DELAY_ADDR]);
-    last_arrival = sampling + longint'((delay + REF_LENGTH) * 2473 / 1024) + (late ? 1 : 0);
+    last_arrival = sampling + window_deadline(grade, delay, REF_LENGTH) + (late ? 1 : 0);
     fork
       begin
         fire(sampling, 1'b1, 0.0125, 0.0, 1, 1);
@@ -2069,7 +2074,7 @@ module pnc_tb;
     pt_percent = 70;
     first = cycle + 40;
     for (int s = 0; s < 4; s++) begin
-      trigger_at(first + longint'(s) * SPACING, 1, 0.0125, (s % 2) ? 2.163e-5 : 0.0, id);
+      trigger_at(first + longint'(s) * longint'(grade.spacing), 1, 0.0125, (s % 2) ? 2.163e-5 : 0.0, id);
       if (id >= 0) begin
         sw_peak[id] = 1'b1;
         check_status_phases(id);
@@ -2077,16 +2082,54 @@ module pnc_tb;
     end
     wait_done(id, 20000);
     wait_checked(id);
+    for (int s = 0; s < sweep_count; s++) begin
+      check_nominal_time(s);
+    end
     $display("FIGURE sweep_cycles %0d", sweep_cycles_max);
     $display("FIGURE kernel_cycles %0d", kernel_cycles_max);
-    if (sweep_cycles_max > SWEEP_BOUND) begin
-      fail($sformatf("sweep took %0d cycles, bound %0d", sweep_cycles_max, SWEEP_BOUND));
+    if (sweep_cycles_max > grade.sweep_bound) begin
+      fail($sformatf("sweep took %0d cycles, bound %0d at %s", sweep_cycles_max, grade.sweep_bound, grade.name));
     end
     if (kernel_cycles_max > KERNEL_BOUND || kernel_cycles_max == 0) begin
       fail($sformatf("kernel latency %0d cycles, bound %0d", kernel_cycles_max, KERNEL_BOUND));
     end
   endtask
 
+  // SWEEP TIME AGAINST THE GRADE
+  // The lane phase at the trigger moves a sweep's time by up to one lane sample.
+  function automatic void check_nominal_time(input int id);
+    real nominal;
+    real tolerance;
+    real measured;
+    nominal = sweep_time_nominal(core_period, sw_trace_delay[id]);
+    tolerance = LANE_SAMPLE_NS / core_period + 2.0;
+    measured = real'(sw_done_cycle[id] - sw_trig_cycle[id]);
+    if (measured > nominal + tolerance || measured < nominal - tolerance) begin
+      fail($sformatf("sweep %0d with TRACE_DELAY %0d took %0.0f cycles, model %0.1f within %0.1f at %s", sw_number[id],
+                     sw_trace_delay[id], measured, nominal, tolerance, grade.name));
+    end
+  endfunction
+
+  // SWEEP_CYCLES, read once the sweep is checked, holds its time as the model publishes it, within the grade's bound.
+  task automatic check_sweep_time(input int id);
+    logic [31:0] data;
+    longint      measured;
+    measured = sw_done_cycle[id] - sw_trig_cycle[id];
+    reg_read(SWEEP_CYCLES_ADDR, data);
+    $display("cycle %0d: sweep %0d with TRACE_DELAY %0d took %0d cycles, SWEEP_CYCLES %h, model %0.1f, bound %0d at %s",
+             cycle, sw_number[id], sw_trace_delay[id], measured, data,
+             sweep_time_nominal(core_period, sw_trace_delay[id]), grade.sweep_bound, grade.name);
+    check_nominal_time(id);
+    if (data[15:0] !== sw_sweep_time[id].last || measured != longint'(data[15:0])) begin
+      fail($sformatf("sweep %0d: SWEEP_CYCLES[15:0] reads %0d, model %0d, the bench counted %0d", sw_number[id],
+                     data[15:0], sw_sweep_time[id].last, measured));
+    end
+    if (int'(data[15:0]) > grade.sweep_bound) begin
+      fail($sformatf("sweep %0d with TRACE_DELAY %0d took %0d cycles, bound %0d at %s", sw_number[id],
+                     sw_trace_delay[id], data[15:0], grade.sweep_bound, grade.name));
+    end
+  endtask
+
   // DR-1: LINEAR AND NONLINEAR SWEEPS
   task automatic run_dr1_estimate();
     int first;
@@ -2112,6 +2155,7 @@ module pnc_tb;
     int first;
     int second;
     int third;
+    int fourth;
     configure(3, 17, 8);
     write_nominal(0, 0);
     ready_mode = READY_RANDOM;
@@ -2146,6 +2190,19 @@ module pnc_tb;
     trigger(1, third);
     check_lane_count(0);
     check_lane_count(1);
+
+    // LONGEST TRACE DELAY
+    // The grade's largest trace delay, with the stream ready and the reference window closing first
+    wait_done(third, 20000);
+    wait_idle("estimator of sweep 2");
+    ready_mode = READY_HIGH;
+    reg_write(TRACE_DELAY_ADDR, 32'(grade.trace_delay_max));
+    trigger(1, fourth);
+    if (fourth >= 0) begin
+      wait_done(fourth, 20000);
+      wait_checked(fourth);
+      check_sweep_time(fourth);
+    end
   endtask
 
   // DR-3: CORE RESET ALONE IN MID-TRAFFIC
@@ -2449,6 +2506,7 @@ module pnc_tb;
     int first;
     int second;
     int third;
+    int fourth;
     int unused;
     realtime earliest_close;
     longint start;
@@ -2496,6 +2554,72 @@ module pnc_tb;
       $display("cycle %0d: third trigger accepted %0d cycles after the first", cycle,
                sw_trig_cycle[third] - sw_trig_cycle[first]);
     end
+
+    // TRIG_DROPPED WRAP
+    // With the stream stalled, sweep 1 still ends its compression, since sweep 0 has drained, and sweep 3 then takes
+    // its bank. Sweep 2 holds the other bank in a stalled compression, and sweep 3's estimator stays busy because its
+    // residual words wait for sweep 2's rotator, so from then on every trigger is dropped. Sweep 1's compression of
+    // 8,192 cycles started as sweep 0's ended, shortly before sweep 0's last word.
+    ready_mode = READY_LOW;
+    wait_until(sw_done_cycle[first] + 8400);
+    wait_idle("estimator of sweep 2");
+    trigger(1, fourth);
+    wait_status(32'h0000_0003, 32'h0, 4000, "windows of sweep 3");
+    dropped_wrap();
+    ready_mode = READY_HIGH;
+  endtask
+
+  // Pulses sweep_trig high in every second cycle, so each pulse is a trigger edge of its own.
+  task automatic trigger_burst(input int pulses);
+    longint sampling;
+    sampling = cycle + 2;
+    for (int p = 0; p < pulses; p++) begin
+      flag_candidate.push_back(sampling + longint'(2 * p) + 1);
+    end
+    wait_until(sampling - 1);
+    #(drive_delay);
+    snapshot(sampling, core_edge + core_period);
+    for (int p = 0; p < pulses; p++) begin
+      sweep_trig = 1'b1;
+      wait_cycles(1);
+      #(drive_delay);
+      sweep_trig = 1'b0;
+      wait_cycles(1);
+      #(drive_delay);
+    end
+  endtask
+
+  // TRIG_DROPPED runs up to 0xFFFF and the next drop wraps it to 0, against the model's count. STATUS.TRIGGER_DROPPED
+  // is cleared at 0xFFFF, so only the wrapping drop can set it again.
+  task automatic dropped_wrap();
+    logic [15:0] expected;
+    int          unused;
+    int          pulses;
+    pulses = int'(16'hFFFF - 16'(dropped_count));
+    expected = trigger_count_after(16'(dropped_count), longint'(pulses));
+    trigger_burst(pulses);
+    resolve_trigger(pulses, 0, unused);
+    reg_expect(TRIG_DROPPED_ADDR, 32'hFFFF_FFFF, {16'd0, expected}, "TRIG_DROPPED after a burst of drops");
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after a burst of drops");
+    reg_write(STATUS_ADDR, 32'h0000_0200);
+    expect_trigger_dropped(1'b0, "TRIGGER_DROPPED cleared at TRIG_DROPPED 0xFFFF");
+    reg_expect(TRIG_DROPPED_ADDR, 32'hFFFF_FFFF, 32'h0000_FFFF, "TRIG_DROPPED after the clear");
+
+    // The drop at the wrap
+    expected = trigger_count_after(expected, 1);
+    trigger_keep(0, unused);
+    reg_expect(TRIG_DROPPED_ADDR, 32'hFFFF_FFFF, {16'd0, expected}, "TRIG_DROPPED after the drop at the wrap");
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after the drop at the wrap");
+    reg_write(STATUS_ADDR, 32'h0000_0200);
+    expect_trigger_dropped(1'b0, "TRIGGER_DROPPED cleared after the wrap");
+
+    // The first drop after the wrap
+    expected = trigger_count_after(expected, 1);
+    trigger_keep(0, unused);
+    reg_expect(TRIG_DROPPED_ADDR, 32'hFFFF_FFFF, {16'd0, expected}, "TRIG_DROPPED after the first drop past the wrap");
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after the first drop past the wrap");
+    reg_expect(TRIG_ACCEPTED_ADDR, 32'hFFFF_FFFF, 32'(accepted_count), "TRIG_ACCEPTED after the wrap");
+    $display("cycle %0d: TRIG_DROPPED wrapped after %0d drops in a burst", cycle, pulses + 1);
   endtask
 
   // DR-6: LANE CLOCKS STOPPED IN MID-WINDOW
@@ -2534,7 +2658,7 @@ module pnc_tb;
     reg_expect(LAST_REF_INDEX_ADDR, 32'hFFFF_FFFF, 32'h0, "first reference index of a window that took no sample");
 
     // Lane B reset with its clock stopped, so the window waits for sample 0 and only its deadline closes it. A
-    // reference delay of 65,535 gives the longest deadline, 158,967 cycles.
+    // reference delay of 65,535 gives the longest deadline, 158,967 cycles at pnc and 184,294 at pnc133.
     wait_idle("estimator of sweep 3");
     lane_stop[1] = 1'b1;
     while (lane_running[1]) begin
@@ -2548,7 +2672,7 @@ module pnc_tb;
     trigger(1, fifth);
     if (fifth >= 0) begin
       sw_exp_ref_lost[fifth] = 1;
-      deadline = sw_trig_cycle[fifth] + 1 + longint'((65535 + REF_LENGTH) * 2473 / 1024);
+      deadline = sw_trig_cycle[fifth] + 1 + window_deadline(grade, 65535, REF_LENGTH);
       wait_status(32'h0000_0001, 32'h0, 4000, "trace window of sweep 4");
       lane_stop[0] = 1'b1;
       wait_until(deadline - 20);
@@ -2639,7 +2763,7 @@ module pnc_tb;
     logic [31:0] high;
     logic [31:0] high_again;
     logic [11:0] unmapped [12];
-    logic [11:0] read_only [9];
+    logic [11:0] read_only [10];
     check_reset_values(1'b0);
 
     // Read and write registers
@@ -2662,17 +2786,17 @@ module pnc_tb;
     reg_write(REF_LOW_LIMIT_ADDR, 32'h0000_0020);
 
     // Read-only registers ignore writes
-    read_only = '{ID_ADDR, TRIG_ACCEPTED_ADDR, TRIG_DROPPED_ADDR, KERNEL_LATENCY_ADDR, SWEEP_CYCLES_ADDR,
+    read_only = '{ID_ADDR, TRIG_ACCEPTED_ADDR, TRIG_DROPPED_ADDR, KERNEL_LATENCY_ADDR, SWEEP_CYCLES_ADDR, GRADE_ADDR,
                   LAST_SWEEP_ADDR, LAST_TRACE_INDEX_ADDR, LAST_REF_INDEX_ADDR, READ_HIGH_ADDR};
-    for (int r = 0; r < 9; r++) begin
+    for (int r = 0; r < 10; r++) begin
       reg_write(read_only[r], 32'h5555_AAAA);
       reg_expect(read_only[r], 32'hFFFF_FFFF, reset_value(read_only[r]), "read-only register after a write");
     end
     reg_write(STATUS_ADDR, 32'hFFFF_FFFF);
     reg_expect(STATUS_ADDR, 32'h0000_01FF, 32'h0, "STATUS after a write");
 
-    // Unmapped addresses read as zero (0x016 is SWEEP_CYCLES from release 1.1)
-    unmapped = '{12'h00B, 12'h00F, 12'h00D, 12'h017, 12'h01B, 12'h01E, 12'h020, 12'h0FF, 12'h300, 12'h3FF,
+    // Unmapped addresses read as zero (0x016 is SWEEP_CYCLES from release 1.1, 0x017 GRADE from pnc133)
+    unmapped = '{12'h00B, 12'h00F, 12'h00D, 12'h01C, 12'h01B, 12'h01E, 12'h020, 12'h0FF, 12'h300, 12'h3FF,
                  12'hC00, 12'hFFF};
     for (int u = 0; u < 12; u++) begin
       reg_write(unmapped[u], 32'hFFFF_FFFF);
@@ -2755,6 +2879,8 @@ module pnc_tb;
     int third;
     int fourth;
     int fifth;
+    int sixth;
+    int delay;
     longint deadline;
     configure(0, 0, 4);
     write_nominal(0, 0);
@@ -2779,8 +2905,10 @@ module pnc_tb;
     wait_until(sw_trig_cycle[second] + 1500);
     lane_gap[0] = 25.0;
 
-    // Another lane A reset after that window, during compression of the lost sweep
-    wait_until(sw_trig_cycle[second] + 2600);
+    // Another lane A reset after that window, during compression of the lost sweep. The window closes about 2,360
+    // cycles after the trigger at pnc and 2,740 at pnc133, so the reset waits for STATUS to show it closed.
+    wait_status(32'h0000_0001, 32'h0, 4000, "trace window of sweep 1");
+    wait_cycles(240);
     lane_reset_assert(0, 5.5);
     #(60.0);
     lane_reset_release(0);
@@ -2798,7 +2926,7 @@ module pnc_tb;
       sw_loss_set[third] = 1'b1;
       sw_loss_below[third] = 4;
       sw_loss_above[third] = 1;
-      deadline = sw_trig_cycle[third] + 1 + longint'(TRACE_LENGTH * 2473 / 1024);
+      deadline = sw_trig_cycle[third] + 1 + window_deadline(grade, 0, TRACE_LENGTH);
       wait_until(sw_trig_cycle[third] + 900);
       lane_period[1] = 20.0;
       wait_until(deadline);
@@ -2808,7 +2936,8 @@ module pnc_tb;
     end
 
     // Gaps of seven empty cycles at the trigger and inside both windows, and the last reference sample in the last
-    // cycle before the deadline. A reference delay of 1 puts the deadline 700 cycles after the trigger cycle.
+    // cycle before the deadline. A reference delay of 1 puts the deadline 700 cycles after the trigger cycle at pnc
+    // and 811 at pnc133.
     wait_done(second, 20000);
     wait_idle("estimator of sweep 2");
     reg_write(REF_DELAY_ADDR, 32'd1);
@@ -2818,6 +2947,17 @@ module pnc_tb;
     wait_done(third, 30000);
     wait_idle("estimator of sweep 3");
     deadline_sweep(1'b0, 1'b1, fifth);
+
+    // Again with a deadline of the other parity, so a compare that slips by one cycle in every second cycle shows in
+    // one of the two
+    delay = 2;
+    while (window_deadline(grade, delay, REF_LENGTH) % 2 == window_deadline(grade, 1, REF_LENGTH) % 2) begin
+      delay++;
+    end
+    wait_done(fourth, 30000);
+    wait_idle("estimator of sweep 4");
+    reg_write(REF_DELAY_ADDR, 32'(delay));
+    deadline_sweep(1'b0, 1'b1, sixth);
   endtask
 
   // PASS-THROUGH BUS
@@ -2956,6 +3096,10 @@ module pnc_tb;
     if (count_a !== ID_VALUE) begin
       fail($sformatf("test mode: ID reads %h", count_a));
     end
+    test_mode_read(GRADE_ADDR, count_a);
+    if (count_a !== grade.grade_word) begin
+      fail($sformatf("test mode: GRADE reads %h, expected %h at %s", count_a, grade.grade_word, grade.name));
+    end
     test_mode_read(LANE_A_COUNT_ADDR, count_a);
     read_a = test_mode_edge;
     test_mode_read(LANE_B_COUNT_ADDR, count_b);
@@ -2977,12 +3121,42 @@ module pnc_tb;
     if ({word_high[15:0], word_low} !== {4{12'hB6D}}) begin
       fail($sformatf("test mode: first trace word %h, expected samples of b6d", {word_high[15:0], word_low}));
     end
+    check_test_mode_flag();
     core_rst_n = 1'b0;
     lane_a_rst_n = 1'b0;
     lane_b_rst_n = 1'b0;
     check_test_mode_lane_b();
   endtask
 
+  // TRIGGER_DROPPED IN TEST MODE
+  // The trace window is still open, so a second trigger is dropped and sets the flag. core_rst_n then pulses low
+  // with scan_clk stopped, and the flag and TRIG_DROPPED must read back cleared on scan_clk.
+  task automatic check_test_mode_flag();
+    logic [31:0] status;
+    logic [31:0] dropped;
+    sweep_trig = 1'b1;
+    scan_edges(2);
+    sweep_trig = 1'b0;
+    scan_edges(2);
+    test_mode_read(STATUS_ADDR, status);
+    test_mode_read(TRIG_DROPPED_ADDR, dropped);
+    if (status[TRIGGER_DROPPED_BIT] !== 1'b1 || dropped !== 32'd1) begin
+      fail($sformatf("test mode: STATUS %h and TRIG_DROPPED %h after a trigger in the trace window", status, dropped));
+    end
+    #(10.0);
+    core_rst_n = 1'b0;
+    #(30.0);
+    core_rst_n = 1'b1;
+    #(10.0);
+    test_mode_read(STATUS_ADDR, status);
+    test_mode_read(TRIG_DROPPED_ADDR, dropped);
+    if (status[TRIGGER_DROPPED_BIT] !== 1'b0 || dropped !== 32'd0) begin
+      fail($sformatf("test mode: STATUS %h and TRIG_DROPPED %h after core_rst_n pulsed low", status, dropped));
+    end else begin
+      $display("test mode: TRIGGER_DROPPED set by a dropped trigger and cleared by core_rst_n on its own");
+    end
+  endtask
+
   // LANE B IN TEST MODE
   // Lane B's receiver and FIFO leave reset with the pin as lane A's do. Its samples reach a readable SRAM only through
   // the estimator, whose Hilbert filter takes a sample every second cycle at most, so lane B cannot run its window on
@@ -3087,6 +3261,16 @@ module pnc_tb;
     if (!$value$plusargs("period_ns=%f", core_period)) begin
       core_period = 8.7;
     end
+
+    // GRADE FROM THE CORE PERIOD
+    if (grade_of_period(core_period) < 0) begin
+      fail($sformatf("no grade runs at %0.3f ns", core_period));
+      $display("BENCH FAIL");
+      $finish;
+    end
+    grade = grade_entry(grade_of_period(core_period));
+    $display("grade %s (PNC_GRADE %0d): core_clk %0.3f ns, deadline rate %0d, GRADE %h, sweep bound %0d cycles",
+             grade.name, grade.number, core_period, grade.deadline_rate, grade.grade_word, grade.sweep_bound);
     choose_clocks();
     fork
       watchdog(run_limit());
