diff --git a/tb/pnc_fifo_gray.sv b/tb/pnc_fifo_gray.sv
new file mode 100644
index 0000000..761de2d
--- /dev/null
+++ b/tb/pnc_fifo_gray.sv
@@ -0,0 +1,71 @@
+// At most one bit of a pointer may change in a clock of the domain that writes it. A reset on either
+// side of the crossing (a lane reset, a core reset, or the lane clear that holds the other side's
+// synchronizers in reset) may move more bits at once.
+module pnc_fifo_gray_check #(
+    parameter string WHAT = "pointer"
+) (
+    input wire       clk,         // clock of the domain that writes the pointer
+    input wire       src_rst_n,   // reset of the pointer's own side
+    input wire       dst_rst_n,   // reset of the synchronizers that take it
+    input wire [3:0] pointer      // the synchronizers' d inputs
+);
+
+    logic [3:0] last;
+    bit         known = 1'b0;
+    bit         reset_seen = 1'b0;
+    int         changes = 0;
+
+    always @(negedge src_rst_n or negedge dst_rst_n) begin
+        reset_seen = 1'b1;
+    end
+
+    // Sampled at each edge before the edge's own update, so two samples in a row differ by what one edge changed.
+    always @(posedge clk) begin
+        if (!src_rst_n || !dst_rst_n || reset_seen || $isunknown(pointer)) begin
+            known = 1'b0;
+        end else begin
+            if (known && pointer != last) begin
+                changes++;
+                if ($countones(pointer ^ last) > 1) begin
+                    $error("FIFO %s crossing not Gray coded: the synchronizers' inputs went from %b to %b in one clock",
+                           WHAT, last, pointer);
+                end
+            end
+            known = 1'b1;
+        end
+        last = pointer;
+        reset_seen = 1'b0;
+    end
+
+    final begin
+        $display("gray check %m: %0d pointer changes seen", changes);
+        if (changes == 0) begin
+            $error("FIFO %s crossing: the check saw no pointer change", WHAT);
+        end
+    end
+
+endmodule
+
+// BINDS
+// The checkers read the synchronizers' inputs inside async_fifo, so they are built beside the bench
+// for runs of their own: the sign-off's bench may not name signals inside the design. A flat netlist
+// has no async_fifo, and the binds then come to nothing.
+bind async_fifo pnc_fifo_gray_check #(
+    .WHAT ("write pointer")
+) u_wr_gray_check (
+    .clk       (wr_clk),
+    .src_rst_n (wr_rst_n),
+    .dst_rst_n (rd_rst_n),
+    .pointer   ({g_ptr_sync[3].u_wr_ptr_sync.d, g_ptr_sync[2].u_wr_ptr_sync.d,
+                 g_ptr_sync[1].u_wr_ptr_sync.d, g_ptr_sync[0].u_wr_ptr_sync.d})
+);
+
+bind async_fifo pnc_fifo_gray_check #(
+    .WHAT ("read pointer")
+) u_rd_gray_check (
+    .clk       (rd_clk),
+    .src_rst_n (rd_rst_n),
+    .dst_rst_n (wr_rst_n),
+    .pointer   ({g_ptr_sync[3].u_rd_ptr_sync.d, g_ptr_sync[2].u_rd_ptr_sync.d,
+                 g_ptr_sync[1].u_rd_ptr_sync.d, g_ptr_sync[0].u_rd_ptr_sync.d})
+);
diff --git a/tb/pnc_tb.sv b/tb/pnc_tb.sv
index 02aa89f..f61336e 100644
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -23,6 +23,7 @@ module pnc_tb;
   localparam logic [11:0] LANE_A_COUNT_ADDR     = 12'h013;
   localparam logic [11:0] LANE_B_COUNT_ADDR     = 12'h014;
   localparam logic [11:0] KERNEL_LATENCY_ADDR   = 12'h015;
+  localparam logic [11:0] SWEEP_CYCLES_ADDR     = 12'h016;
   localparam logic [11:0] LAST_SWEEP_ADDR       = 12'h018;
   localparam logic [11:0] LAST_TRACE_INDEX_ADDR = 12'h019;
   localparam logic [11:0] LAST_REF_INDEX_ADDR   = 12'h01A;
@@ -32,11 +33,11 @@ module pnc_tb;
   localparam logic [11:0] RESIDUAL_BASE         = 12'h400;
   localparam logic [11:0] TRACE_BASE            = 12'h600;
   localparam logic [11:0] OUTPUT_BASE           = 12'h800;
-  localparam logic [31:0] ID_VALUE              = 32'h504E4301;
+  localparam logic [31:0] ID_VALUE              = 32'h504E4302;   // revision 0x02, release 1.1
 
   // BENCH LIMITS
   localparam int      MAX_SWEEPS     = 40;
-  localparam int      LANE_SAMPLES   = 65536;
+  localparam int      LANE_SAMPLES   = 131072;
   localparam int      MAX_EPOCHS     = 64;
   localparam int      EITHER         = 2;       // outcome that the specification leaves open
   localparam realtime LANE_NOMINAL   = 20.0;
@@ -382,6 +383,7 @@ module pnc_tb;
   realtime     sw_origin [MAX_SWEEPS];
   longint      sw_first_cycle [MAX_SWEEPS];
   longint      sw_done_cycle [MAX_SWEEPS];
+  sweep_time_t sw_sweep_time [MAX_SWEEPS];   // SWEEP_CYCLES once the sweep is published
   bit          sw_checked [MAX_SWEEPS];
   logic [31:0] sw_words [MAX_SWEEPS][WORDS];
   bit          sw_estimate_read [MAX_SWEEPS][POINTS];
@@ -453,6 +455,8 @@ module pnc_tb;
       if (collect_id >= 0) begin
         void'(expected_ids.pop_front());
         sw_done_cycle[collect_id] = cycle + 1;
+        sweep_time = sweep_time_publish(sweep_time, sw_done_cycle[collect_id] - sw_trig_cycle[collect_id]);
+        sw_sweep_time[collect_id] = sweep_time;
         check_queue.push_back(collect_id);
       end
       collect_id = -1;
@@ -500,6 +504,7 @@ module pnc_tb;
   bit          kernel_known [256];
   int          accepted_count = 0;
   int          dropped_count = 0;
+  sweep_time_t sweep_time = '0;      // SWEEP_CYCLES as the model has it
 
   function automatic logic [31:0] register_mask(input logic [11:0] address);
     case (address)
@@ -534,6 +539,7 @@ module pnc_tb;
     end
     accepted_count = 0;
     dropped_count = 0;
+    sweep_time = sweep_time_reset();
   endfunction
 
   function automatic settings_t current_settings();
@@ -1058,13 +1064,17 @@ module pnc_tb;
     logic        model_fallback;
     int          tries;
     int          compared;
+    logic [31:0] sweep_cycles;
+    longint      measured;
 
     // PUBLISHED RECORD
+    // LAST_SWEEP is read before and after the indices and SWEEP_CYCLES, and all are read again if it moved.
     tries = 0;
     do begin
       reg_read(LAST_SWEEP_ADDR, record);
       reg_read(LAST_TRACE_INDEX_ADDR, trace_index);
       reg_read(LAST_REF_INDEX_ADDR, ref_index);
+      reg_read(SWEEP_CYCLES_ADDR, sweep_cycles);
       reg_read(LAST_SWEEP_ADDR, record_again);
       tries++;
     end while (record[15:0] != record_again[15:0] && tries < 3);
@@ -1097,6 +1107,22 @@ module pnc_tb;
       fail($sformatf("sweep %0d: FORCED %b, expected %b", sw_number[id], record[19], sw_forced[id]));
     end
 
+    // SWEEP TIME
+    // The bench's own count runs from the trigger's sampling edge to the edge that transferred the last word.
+    measured = sw_done_cycle[id] - sw_trig_cycle[id];
+    if (sweep_cycles[15:0] !== sw_sweep_time[id].last) begin
+      fail($sformatf("sweep %0d: SWEEP_CYCLES[15:0] reads %0d, model %0d", sw_number[id], sweep_cycles[15:0],
+                     sw_sweep_time[id].last));
+    end
+    if (measured <= SWEEP_TIME_FULL ? sweep_cycles[15:0] != 16'(measured) : sweep_cycles[15:0] != 16'hFFFF) begin
+      fail($sformatf("sweep %0d: SWEEP_CYCLES[15:0] reads %0d, the bench counted %0d cycles to the last word",
+                     sw_number[id], sweep_cycles[15:0], measured));
+    end
+    if (sweep_cycles[31:16] !== sw_sweep_time[id].most) begin
+      fail($sformatf("sweep %0d: SWEEP_CYCLES[31:16] reads %0d, model's longest since the core reset %0d",
+                     sw_number[id], sweep_cycles[31:16], sw_sweep_time[id].most));
+    end
+
     // INDICES
     if (sw_exp_trace_index[id] >= 0 && !(trace_lost && !sw_loss_set[id])) begin
       if (longint'(trace_index) != sw_exp_trace_index[id]) begin
@@ -1254,6 +1280,7 @@ module pnc_tb;
     end
     $display("cycle %0d: sweep %0d checked, LAST_SWEEP %h, indices %0d and %0d, %0d cycles from trigger, %0d SRAM words",
              cycle, sw_number[id], record, trace_index, ref_index, sw_done_cycle[id] - sw_trig_cycle[id], compared);
+    $display("cycle %0d: sweep %0d SWEEP_CYCLES %h", cycle, sw_number[id], sweep_cycles);
   endtask
 
   // The estimate read back must follow the sweep's curvature, and reflector 0 must compress into its own bin.
@@ -1386,6 +1413,9 @@ module pnc_tb;
       end
     end
     host_lock = 1'b0;
+
+    // Both fields of SWEEP_CYCLES return to 0, and a sweep lost to the reset publishes nothing.
+    reg_expect(SWEEP_CYCLES_ADDR, 32'hFFFF_FFFF, 32'h0, "SWEEP_CYCLES after a core reset");
     if (trigger_held || trigger_pulse) begin
       resolve_trigger(1, 1, id);
       if (id >= 0) begin
@@ -1406,6 +1436,7 @@ module pnc_tb;
     reg_expect(TRIG_DROPPED_ADDR, 32'h0000_FFFF, 32'h0, "TRIG_DROPPED after reset");
     reg_expect(TRIG_ACCEPTED_ADDR, 32'h0000_FFFF, 32'(accepted_count), "TRIG_ACCEPTED after reset");
     reg_expect(KERNEL_LATENCY_ADDR, 32'h0000_FFFF, 32'h0, "KERNEL_LATENCY after reset");
+    reg_expect(SWEEP_CYCLES_ADDR, 32'hFFFF_FFFF, 32'h0, "SWEEP_CYCLES after reset");
     reg_expect(LAST_SWEEP_ADDR, 32'hFFFF_FFFF, 32'h0, "LAST_SWEEP after reset");
     reg_expect(LAST_TRACE_INDEX_ADDR, 32'hFFFF_FFFF, 32'h0, "LAST_TRACE_INDEX after reset");
     reg_expect(LAST_REF_INDEX_ADDR, 32'hFFFF_FFFF, 32'h0, "LAST_REF_INDEX after reset");
@@ -1594,6 +1625,7 @@ module pnc_tb;
     wait_cycles(2);
     monitors_on = 1'b1;
     wait_cycles(6);
+    reg_expect(SWEEP_CYCLES_ADDR, 32'hFFFF_FFFF, 32'h0, "SWEEP_CYCLES before the first sweep");
   endtask
 
   task automatic finish_test();
@@ -1631,6 +1663,7 @@ module pnc_tb;
       "workload":     return 70000;
       "passthrough":  return 10000;
       "sram_windows": return 40000;
+      "dr4_backpressure": return 220000;
       "dr6_clock_stop": return 220000;
       default:        return 60000;
     endcase
@@ -2016,6 +2049,11 @@ module pnc_tb;
     int first;
     int second;
     int third;
+    int fourth;
+    int fifth;
+    int sixth;
+    int seventh;
+    longint measured;
     configure(0, 0, 16);
     write_nominal(0, 0);
     ready_mode = READY_RANDOM;
@@ -2036,6 +2074,54 @@ module pnc_tb;
     wait_cycles(3000);
     ready_mode = READY_RANDOM;
     ready_percent = 80;
+
+    // SWEEP_CYCLES saturates: the stream held back past 65,535 cycles from the trigger gives 0xFFFF in both
+    // fields. The next sweep, with the stream ready, reads its own time while the longest stays 0xFFFF.
+    wait_done(third, 40000);
+    wait_checked(third);
+    wait_idle("estimator of sweep 2");
+    trigger(1, fourth);
+    if (fourth >= 0) begin
+      wait_until(sw_trig_cycle[fourth] + 3000);
+      ready_mode = READY_LOW;
+      wait_until(sw_trig_cycle[fourth] + longint'(SWEEP_TIME_FULL) + 200);
+      ready_mode = READY_HIGH;
+      wait_done(fourth, 20000);
+      wait_checked(fourth);
+      $display("cycle %0d: sweep %0d held back for %0d cycles from its trigger", cycle, sw_number[fourth],
+               sw_done_cycle[fourth] - sw_trig_cycle[fourth]);
+      reg_expect(SWEEP_CYCLES_ADDR, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+                 "SWEEP_CYCLES after a sweep held past 65,535 cycles");
+    end
+    ready_mode = READY_HIGH;
+    trigger(1, fifth);
+    if (fifth >= 0) begin
+      wait_done(fifth, 20000);
+      wait_checked(fifth);
+      measured = sw_done_cycle[fifth] - sw_trig_cycle[fifth];
+      if (measured >= SWEEP_TIME_FULL) begin
+        fail($sformatf("sweep %0d took %0d cycles with the stream ready", sw_number[fifth], measured));
+      end
+      reg_expect(SWEEP_CYCLES_ADDR, 32'hFFFF_FFFF, {16'hFFFF, 16'(measured)},
+                 "SWEEP_CYCLES after a normal sweep that follows a saturated one");
+    end
+
+    // Sweeps 5 and 6 are held back together, so both are in flight while their counters saturate. With sweep 3
+    // here and sweep 4 of dr6_clock_stop, each of the four counters (sweep number mod 4) saturates once.
+    trigger(1, sixth);
+    if (sixth >= 0) begin
+      wait_until(sw_trig_cycle[sixth] + 3000);
+      ready_mode = READY_LOW;
+      wait_idle("estimator of sweep 5");
+      trigger(1, seventh);
+      if (seventh >= 0) begin
+        wait_until(sw_trig_cycle[seventh] + longint'(SWEEP_TIME_FULL) + 200);
+      end
+      ready_mode = READY_HIGH;
+      wait_done(sixth, 20000);
+      wait_done(seventh, 30000);
+      wait_checked(seventh);
+    end
   endtask
 
   // DR-5: DOUBLE PULSES AND TRIGGERS AROUND THE MINIMUM SPACING
@@ -2212,7 +2298,7 @@ module pnc_tb;
     logic [31:0] high;
     logic [31:0] high_again;
     logic [11:0] unmapped [12];
-    logic [11:0] read_only [8];
+    logic [11:0] read_only [9];
     check_reset_values(1'b0);
 
     // Read and write registers
@@ -2235,17 +2321,17 @@ module pnc_tb;
     reg_write(REF_LOW_LIMIT_ADDR, 32'h0000_0020);
 
     // Read-only registers ignore writes
-    read_only = '{ID_ADDR, TRIG_ACCEPTED_ADDR, TRIG_DROPPED_ADDR, KERNEL_LATENCY_ADDR, LAST_SWEEP_ADDR,
-                  LAST_TRACE_INDEX_ADDR, LAST_REF_INDEX_ADDR, READ_HIGH_ADDR};
-    for (int r = 0; r < 8; r++) begin
+    read_only = '{ID_ADDR, TRIG_ACCEPTED_ADDR, TRIG_DROPPED_ADDR, KERNEL_LATENCY_ADDR, SWEEP_CYCLES_ADDR,
+                  LAST_SWEEP_ADDR, LAST_TRACE_INDEX_ADDR, LAST_REF_INDEX_ADDR, READ_HIGH_ADDR};
+    for (int r = 0; r < 9; r++) begin
       reg_write(read_only[r], 32'h5555_AAAA);
       reg_expect(read_only[r], 32'hFFFF_FFFF, reset_value(read_only[r]), "read-only register after a write");
     end
     reg_write(STATUS_ADDR, 32'hFFFF_FFFF);
     reg_expect(STATUS_ADDR, 32'h0000_01FF, 32'h0, "STATUS after a write");
 
-    // Unmapped addresses read as zero
-    unmapped = '{12'h00B, 12'h00F, 12'h016, 12'h017, 12'h01B, 12'h01E, 12'h020, 12'h0FF, 12'h300, 12'h3FF,
+    // Unmapped addresses read as zero (0x016 is SWEEP_CYCLES from release 1.1)
+    unmapped = '{12'h00B, 12'h00F, 12'h00D, 12'h017, 12'h01B, 12'h01E, 12'h020, 12'h0FF, 12'h300, 12'h3FF,
                  12'hC00, 12'hFFF};
     for (int u = 0; u < 12; u++) begin
       reg_write(unmapped[u], 32'hFFFF_FFFF);
@@ -2417,20 +2503,27 @@ module pnc_tb;
   // TEST MODE
   // With test_mode high, scan_clk clocks all three domains through the clock muxes and the reset pins act
   // directly. The run ends here with the core held in reset, so the functional checks at the end are skipped.
+  int scan_count = 0;       // rising scan_clk edges so far
+  int test_mode_edge = 0;   // the scan_clk edge that first sampled the latest test-mode request
+
   task automatic scan_edges(input int count);
     repeat (count) begin
       #(20.0);
       scan_clk = 1'b1;
+      scan_count++;
       #(20.0);
       scan_clk = 1'b0;
     end
   endtask
 
-  task automatic test_mode_read(input logic [11:0] address, output logic [31:0] data);
+  task automatic test_mode_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
+                                  output logic [31:0] data);
     int waited;
     reg_addr = address;
-    reg_we = 1'b0;
+    reg_we = write;
+    reg_wdata = wdata;
     reg_req = 1'b1;
+    test_mode_edge = scan_count + 1;
     waited = 0;
     data = 32'hDEAD_BEEF;
     while (waited < WINDOW_BOUND) begin
@@ -2445,15 +2538,24 @@ module pnc_tb;
       fail($sformatf("test mode: no reg_ack for 0x%03h", address));
     end
     reg_req = 1'b0;
+    reg_we = 1'b0;
     scan_edges(2);
   endtask
 
+  task automatic test_mode_read(input logic [11:0] address, output logic [31:0] data);
+    test_mode_access(1'b0, address, 32'd0, data);
+  endtask
+
   task automatic check_test_mode();
     logic [31:0] count_a;
     logic [31:0] count_b;
     logic [31:0] word_low;
     logic [31:0] word_high;
     logic [71:0] pattern;
+    int          release_a;
+    int          release_b;
+    int          read_a;
+    int          read_b;
     monitors_on = 1'b0;
     port_drivers_on = 1'b0;
     core_rst_n = 1'b0;
@@ -2479,11 +2581,13 @@ module pnc_tb;
     #(10.0);
     core_rst_n = 1'b1;
     lane_a_rst_n = 1'b1;
+    release_a = scan_count + 1;
     pt_in_data = pattern;
     pt_in_valid = 1'b1;
     sweep_trig = 1'b1;
     #(10.0);
     scan_clk = 1'b1;
+    scan_count++;
     #(20.0);
     scan_clk = 1'b0;
     pt_in_valid = 1'b0;
@@ -2501,19 +2605,29 @@ module pnc_tb;
       fail("test mode: pt_out_valid held for more than one scan_clk edge");
     end
     lane_b_rst_n = 1'b1;
+    release_b = scan_count + 1;
 
-    // Both lane domains run on scan_clk, so each lane counts samples
+    // Both lane domains run on scan_clk, so each lane counts samples. Both lanes leave reset with their pins and
+    // take the same path, so each count is the same function of the edges since its own release: lane B's must
+    // trail lane A's by the edges between the releases, less the edges between the two reads.
     scan_edges(20);
     test_mode_read(ID_ADDR, count_a);
-    if (count_a !== 32'h504E_4301) begin
+    if (count_a !== ID_VALUE) begin
       fail($sformatf("test mode: ID reads %h", count_a));
     end
     test_mode_read(LANE_A_COUNT_ADDR, count_a);
+    read_a = test_mode_edge;
     test_mode_read(LANE_B_COUNT_ADDR, count_b);
-    $display("test mode: lane counts %0d and %0d after about 30 scan_clk edges", count_a, count_b);
+    read_b = test_mode_edge;
+    $display("test mode: lane counts %0d and %0d, read %0d and %0d scan_clk edges after their releases", count_a,
+             count_b, read_a - release_a, read_b - release_b);
     if (count_a < 10 || count_a > 40 || count_b < 10 || count_b > 40) begin
       fail($sformatf("test mode: lane counts %0d and %0d, expected 10 to 40", count_a, count_b));
     end
+    if (int'(count_b) - int'(count_a) != (read_b - release_b) - (read_a - release_a)) begin
+      fail($sformatf("test mode: lane B count %0d read %0d edges after its release, lane A count %0d after %0d",
+                     count_b, read_b - release_b, count_a, read_a - release_a));
+    end
 
     // The trigger on the first edge opened a trace window ahead of sample 0. In test mode the lane A receiver
     // leaves reset with its pin, so samples 0 to 3 are the held value and none is its reset value.
@@ -2525,6 +2639,106 @@ module pnc_tb;
     core_rst_n = 1'b0;
     lane_a_rst_n = 1'b0;
     lane_b_rst_n = 1'b0;
+    check_test_mode_lane_b();
+  endtask
+
+  // LANE B IN TEST MODE
+  // Lane B's receiver and FIFO leave reset with the pin as lane A's do. Its samples reach a readable SRAM only through
+  // the estimator, whose Hilbert filter takes a sample every second cycle at most, so lane B cannot run its window on
+  // scan_clk. The reference window therefore opens in test mode ahead of lane B's sample 0, lane B writes samples 0
+  // to 3 on scan_clk, and then the clocks stop and the block returns to func mode, where lane B goes on at 50 MS/s.
+  // Lane B's pins hold 0x1F, so all 289 reference samples are 0x7DF, and the estimate must be the model's for that
+  // reference. Without the receiver's bypass, samples 0 and 1 would be its reset value 0; the deskew's fourth tap
+  // carries them into every estimate word. Without the bypass of the FIFO's reset synchronizers, the write side
+  // would arm late or the lane clear would close the window as lost.
+  bit lane_b_by_hand = 1'b0;
+
+  task automatic lane_b_clock_by_hand();
+    while (lane_b_by_hand) begin
+      #(5.0);
+      lane_b_clk = 1'b1;
+      #(10.0);
+      lane_b_clk = 1'b0;
+      #(5.0);
+    end
+  endtask
+
+  task automatic check_test_mode_lane_b();
+    settings_t   settings;
+    reference_t  held;
+    estimate_t   expected;
+    estimate_t   without_bypass;
+    logic        low;
+    logic [31:0] data;
+    int          mismatches;
+    string       first_mismatch;
+    settings = '0;
+    settings.deskew = 32'h2000_0020;
+    settings.gain = 16'h0100;
+    settings.ref_min = 18'h00100;
+    settings.ref_low_limit = 9'h020;
+    for (int j = 0; j < REF_LENGTH; j++) begin
+      held[j] = 2015;
+    end
+    void'(estimator(held, settings, expected, low));
+    held[0] = 0;
+    held[1] = 0;
+    void'(estimator(held, settings, without_bypass, low));
+    if (expected[0] == without_bypass[0]) begin
+      fail("test mode: the lane B reference cannot show the receiver's reset value");
+    end
+
+    // Core out of reset alone, with the settings written on scan_clk
+    lane_b_data = 6'h1F;
+    scan_edges(2);
+    #(10.0);
+    core_rst_n = 1'b1;
+    scan_edges(2);
+    test_mode_access(1'b1, DESKEW_ADDR, settings.deskew, data);
+    test_mode_read(LANE_B_COUNT_ADDR, data);
+    if (data !== 32'd0) begin
+      fail($sformatf("test mode: lane B count %0d while lane B is in reset", data));
+    end
+
+    // The trigger is sampled at the first edge after lane B's reset pin rises, and four more edges write samples
+    // 0 to 3. Lane A stays in reset, so the trace window closes at once as lost.
+    #(10.0);
+    lane_b_rst_n = 1'b1;
+    sweep_trig = 1'b1;
+    scan_edges(1);
+    sweep_trig = 1'b0;
+    scan_edges(4);
+
+    // Back to func mode with scan_clk stopped, between core_clk edges, and lane B clocked at 20 ns
+    @(negedge core_clk);
+    #(1.0);
+    test_mode = 1'b0;
+    lane_b_by_hand = 1'b1;
+    fork
+      lane_b_clock_by_hand();
+    join_none
+    wait_status(32'h0000_0006, 32'h0, 2000, "lane B reference window and estimator after test mode");
+    reg_expect(LAST_SWEEP_ADDR, 32'hFFFF_FFFF, 32'h0, "LAST_SWEEP while the sweep from test mode compresses");
+    mismatches = 0;
+    for (int k = 0; k < POINTS; k++) begin
+      reg_read(ESTIMATE_BASE + 12'(k), data);
+      if (data !== expected[k]) begin
+        if (mismatches == 0) begin
+          first_mismatch = $sformatf("word %0d reads %h, model %h (%h without the receiver's bypass)", k, data,
+                                     expected[k], without_bypass[k]);
+        end
+        mismatches++;
+      end
+    end
+    if (mismatches > 0) begin
+      fail($sformatf("test mode: %0d estimate words from lane B's held samples differ, first %s", mismatches,
+                     first_mismatch));
+    end else begin
+      $display("test mode: lane B's reference from sample 0 gave the model's estimate, word 0 %h", expected[0]);
+    end
+    lane_b_by_hand = 1'b0;
+    core_rst_n = 1'b0;
+    lane_b_rst_n = 1'b0;
   endtask
 
   initial begin : main
