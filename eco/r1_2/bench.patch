diff --git a/tb/pending b/tb/pending
index 0e6b2bc..e69de29 100644
--- a/tb/pending
+++ b/tb/pending
@@ -1,4 +0,0 @@
-check-boundary slow reg_rdata[25] setup: 29.7 ps from the 1.0 model (25 allowed), from new wires coupling to the port's output net and a few ps more clock arrival at its register; within 25 ps at typ and fast
-check-boundary slow reg_rdata[25] hold: 25.3 ps from the 1.0 model (25 allowed), from new wires coupling to the port's output net and a few ps more clock arrival at its register; within 25 ps at typ and fast
-check-boundary slow reg_rdata[29] setup: 28.5 ps from the 1.0 model (25 allowed), from new wires coupling to the port's output net and a few ps more clock arrival at its register; within 25 ps at typ and fast
-check-boundary slow pt_out_data[7] setup: 25.5 ps from the 1.0 model (25 allowed), from new wires coupling to the port's output net and a few ps more clock arrival at its register; within 25 ps at typ and fast
diff --git a/tb/pnc_tb.sv b/tb/pnc_tb.sv
index f61336e..77b30f3 100644
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -33,7 +33,7 @@ module pnc_tb;
   localparam logic [11:0] RESIDUAL_BASE         = 12'h400;
   localparam logic [11:0] TRACE_BASE            = 12'h600;
   localparam logic [11:0] OUTPUT_BASE           = 12'h800;
-  localparam logic [31:0] ID_VALUE              = 32'h504E4302;   // revision 0x02, release 1.1
+  localparam logic [31:0] ID_VALUE              = 32'h504E4303;   // revision 0x03, release 1.2
 
   // BENCH LIMITS
   localparam int      MAX_SWEEPS     = 40;
@@ -575,6 +575,184 @@ module pnc_tb;
     end
   end
 
+  // TRIGGER_DROPPED
+  // The model's flag is stepped over the events since the last core reset: the edges at which drops were counted,
+  // and the STATUS writes with the edges at which they landed (the edge that ends the acknowledge cycle). A trigger
+  // edge gives only a candidate drop edge, the end of its trigger cycle, until the counters resolve its group. A
+  // STATUS read whose acknowledge cycle reaches a candidate is checked once the group is resolved. Every STATUS read
+  // is checked: bit 9 must be the model's flag as it stands in the read's register cycle, the cycle before reg_ack.
+  localparam int CASE_DROP_AT_CLEAR = 0;   // a drop counted at the edge at which a write of one to bit 9 lands
+  localparam int CASE_CLEAR         = 1;   // a write of one to bit 9 clears the flag, with no drop at that edge
+  localparam int CASE_WRITE_ZERO    = 2;   // a write with bit 9 at 0 while the flag is set
+  localparam int CASE_DROP_IN_READ  = 3;   // a drop counted at the edge that starts the register or acknowledge cycle
+  localparam int CASE_RESET         = 4;   // a core reset while the flag is set
+  localparam int FLAG_CASES         = 5;
+
+  longint      flag_drop_edge [$];
+  longint      flag_write_edge [$];
+  logic [31:0] flag_write_data [$];
+  bit          flag_write_told [$];
+  longint      flag_candidate [$];
+  longint      flag_read_ack [$];
+  logic [31:0] flag_read_data [$];
+  int          flag_reads = 0;
+  int          flag_hits [FLAG_CASES];
+
+  function automatic string flag_case_name(input int which);
+    case (which)
+      CASE_DROP_AT_CLEAR: return "(a) drop at the edge where a write of one to bit 9 lands";
+      CASE_CLEAR:         return "(b) write of one to bit 9 with no drop";
+      CASE_WRITE_ZERO:    return "(c) write with bit 9 at 0 while the flag is set";
+      CASE_DROP_IN_READ:  return "(d) drop counted while STATUS is read";
+      default:            return "(e) core reset while the flag is set";
+    endcase
+  endfunction
+
+  function automatic void flag_hit(input int which, input string detail);
+    flag_hits[which]++;
+    $display("cycle %0d: TRIGGER_DROPPED case %s: %s", cycle, flag_case_name(which), detail);
+  endfunction
+
+  // The flag after edge last, as it stands in the cycle that this edge starts. With tell set, each STATUS write
+  // that lands by then is logged once under its case.
+  function automatic logic flag_after(input longint last, input bit tell);
+    logic   flag;
+    longint at;
+    bit     drop;
+    bit     write;
+    int     d;
+    int     w;
+    flag = trigger_dropped_reset();
+    d = 0;
+    w = 0;
+    forever begin
+      at = -1;
+      if (d < flag_drop_edge.size() && flag_drop_edge[d] <= last) begin
+        at = flag_drop_edge[d];
+      end
+      if (w < flag_write_edge.size() && flag_write_edge[w] <= last && (at < 0 || flag_write_edge[w] < at)) begin
+        at = flag_write_edge[w];
+      end
+      if (at < 0) begin
+        break;
+      end
+      drop = d < flag_drop_edge.size() && flag_drop_edge[d] == at;
+      write = w < flag_write_edge.size() && flag_write_edge[w] == at;
+      if (tell && write && !flag_write_told[w]) begin
+        flag_write_told[w] = 1'b1;
+        if (drop && flag_write_data[w][TRIGGER_DROPPED_BIT]) begin
+          flag_hit(CASE_DROP_AT_CLEAR, $sformatf("edge %0d, STATUS write %h, flag %b before it", at,
+                                                 flag_write_data[w], flag));
+        end else if (!drop && flag && flag_write_data[w][TRIGGER_DROPPED_BIT]) begin
+          flag_hit(CASE_CLEAR, $sformatf("edge %0d, STATUS write %h", at, flag_write_data[w]));
+        end else if (flag && !flag_write_data[w][TRIGGER_DROPPED_BIT]) begin
+          flag_hit(CASE_WRITE_ZERO, $sformatf("edge %0d, STATUS write %h, drop at that edge %b", at,
+                                              flag_write_data[w], drop));
+        end
+      end
+      flag = trigger_dropped_next(flag, drop, write, write ? flag_write_data[w] : 32'd0);
+      if (drop) begin
+        d++;
+      end
+      if (write) begin
+        w++;
+      end
+    end
+    return flag;
+  endfunction
+
+  function automatic void flag_check_read(input longint ack, input logic [31:0] data);
+    logic expected;
+    expected = flag_after(ack - 1, 1'b1);
+    flag_reads++;
+    if (data[TRIGGER_DROPPED_BIT] !== expected) begin
+      fail($sformatf("STATUS %h acknowledged in cycle %0d: TRIGGER_DROPPED %b, model %b in the register cycle", data,
+                     ack, data[TRIGGER_DROPPED_BIT], expected));
+    end
+    foreach (flag_drop_edge[d]) begin
+      if (flag_drop_edge[d] == ack - 1 || flag_drop_edge[d] == ack) begin
+        flag_hit(CASE_DROP_IN_READ, $sformatf("drop counted at edge %0d, STATUS acknowledged in cycle %0d, bit 9 %b",
+                                              flag_drop_edge[d], ack, data[TRIGGER_DROPPED_BIT]));
+      end
+    end
+  endfunction
+
+  // Called with each STATUS read at its acknowledge cycle.
+  function automatic void flag_status_read(input longint ack, input logic [31:0] data);
+    bit wait_for_counters;
+    wait_for_counters = flag_read_ack.size() > 0;
+    foreach (flag_candidate[c]) begin
+      wait_for_counters |= flag_candidate[c] <= ack;
+    end
+    if (wait_for_counters) begin
+      flag_read_ack.push_back(ack);
+      flag_read_data.push_back(data);
+    end else begin
+      flag_check_read(ack, data);
+    end
+  endfunction
+
+  // Called with each STATUS write at its acknowledge cycle: it lands at the next edge.
+  function automatic void flag_status_write(input longint ack, input logic [31:0] data);
+    flag_write_edge.push_back(ack + 1);
+    flag_write_data.push_back(data);
+    flag_write_told.push_back(1'b0);
+  endfunction
+
+  // A group of trigger edges resolved from the counters: only the first can have been accepted.
+  function automatic void flag_resolve(input int pulses, input int accepted);
+    int position;
+    if (flag_candidate.size() != pulses) begin
+      fail($sformatf("bench: %0d trigger edges resolved, %0d candidate drop edges", pulses, flag_candidate.size()));
+    end
+    foreach (flag_candidate[c]) begin
+      if (c > 0 || accepted == 0) begin
+        position = flag_drop_edge.size();
+        while (position > 0 && flag_drop_edge[position - 1] > flag_candidate[c]) begin
+          position--;
+        end
+        flag_drop_edge.insert(position, flag_candidate[c]);
+      end
+    end
+    flag_candidate.delete();
+    while (flag_read_ack.size() > 0) begin
+      flag_check_read(flag_read_ack[0], flag_read_data[0]);
+      void'(flag_read_ack.pop_front());
+      void'(flag_read_data.pop_front());
+    end
+  endfunction
+
+  // The flag clears with the core reset, so the events before it are forgotten.
+  function automatic void flag_core_reset();
+    if (flag_candidate.size() > 0 || flag_read_ack.size() > 0) begin
+      fail($sformatf("core reset with %0d trigger edges unresolved and %0d STATUS reads unchecked",
+                     flag_candidate.size(), flag_read_ack.size()));
+    end
+    if (flag_after(cycle, 1'b1)) begin
+      flag_hit(CASE_RESET, "the model's flag is set as core_rst_n falls");
+    end
+    flag_drop_edge.delete();
+    flag_write_edge.delete();
+    flag_write_data.delete();
+    flag_write_told.delete();
+    flag_candidate.delete();
+    flag_read_ack.delete();
+    flag_read_data.delete();
+  endfunction
+
+  always @(negedge core_rst_n) begin
+    flag_core_reset();
+  end
+
+  // The cases that a run sets out to reach must each have been reached.
+  function automatic void flag_cases_reached(input int first, input int last);
+    for (int which = first; which <= last; which++) begin
+      if (flag_hits[which] == 0) begin
+        fail($sformatf("TRIGGER_DROPPED case %s not reached", flag_case_name(which)));
+      end
+    end
+  endfunction
+
   // REGISTER PORT
   bit      host_lock = 1'b0;
   int      window_latency_max = 0;
@@ -618,6 +796,13 @@ module pnc_tb;
       if (write && reg_rdata != 32'd0) begin
         fail($sformatf("reg_rdata %h with the ack of a write", reg_rdata));
       end
+      if (address == STATUS_ADDR) begin
+        if (write) begin
+          flag_status_write(cycle, data);
+        end else begin
+          flag_status_read(cycle, read_data);
+        end
+      end
     end
     @(posedge core_clk);
     #(drive_delay);
@@ -869,6 +1054,7 @@ module pnc_tb;
     end
     $display("cycle %0d: trigger %s (TRIG_ACCEPTED %0d, TRIG_DROPPED %0d)", pending_cycle,
              more_accepted ? "accepted" : "dropped", accepted_count, dropped_count);
+    flag_resolve(pulses, more_accepted);
     if (more_accepted == 1) begin
       id = new_sweep(int'(16'(accepted[15:0] - 16'd1)));
     end
@@ -886,6 +1072,9 @@ module pnc_tb;
     end else if (sampling_cycle < cycle + 2) begin
       sampling_cycle = cycle + 2;
     end
+    for (int p = 0; p < pulses; p++) begin
+      flag_candidate.push_back(sampling_cycle + longint'(p * (2 + gap)) + 1);
+    end
     wait_until(sampling_cycle - 1);
     #(drive_delay);
     snapshot(sampling_cycle, core_edge + core_period);
@@ -1376,6 +1565,7 @@ module pnc_tb;
     $display("cycle %0d: core reset released %0.2f ns after a core edge", cycle, $realtime - core_edge);
     third_edge = cycle + 3;
     if (trigger_held || trigger_pulse) begin
+      flag_candidate.push_back(third_edge + 1);
       restart_chirp(core_edge + 3.0 * core_period, 0.0125, 0.0);
       if (trigger_pulse) begin
         wait_until(third_edge - 1);
@@ -1641,12 +1831,21 @@ module pnc_tb;
     if (core_live()) begin
       wait_cycles(20);
       reg_expect(STATUS_ADDR, 32'h0000_001F, 32'h0, "STATUS at the end of the run");
+      reg_expect(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, "ID at the end of the run");
       reg_expect(TRIG_ACCEPTED_ADDR, 32'h0000_FFFF, 32'(accepted_count), "TRIG_ACCEPTED at the end of the run");
       reg_expect(TRIG_DROPPED_ADDR, 32'h0000_FFFF, 32'(dropped_count), "TRIG_DROPPED at the end of the run");
       check_lane_count(0);
       check_lane_count(1);
     end
     wait_cycles(4);
+    if (flag_candidate.size() > 0 || flag_read_ack.size() > 0) begin
+      fail($sformatf("%0d trigger edges unresolved and %0d STATUS reads unchecked at the end of the run",
+                     flag_candidate.size(), flag_read_ack.size()));
+    end
+    void'(flag_after(cycle, 1'b1));
+    $display("run %s: %0d STATUS reads checked for TRIGGER_DROPPED, cases a %0d, b %0d, c %0d, d %0d, e %0d", test_name,
+             flag_reads, flag_hits[CASE_DROP_AT_CLEAR], flag_hits[CASE_CLEAR], flag_hits[CASE_WRITE_ZERO],
+             flag_hits[CASE_DROP_IN_READ], flag_hits[CASE_RESET]);
     $display("run %s: %0d sweeps accepted, longest window access %0d cycles, %0d cycles", test_name, sweep_count,
              window_latency_max, cycle);
     if (errors == 0) begin
@@ -1953,16 +2152,23 @@ module pnc_tb;
   task automatic run_dr3_core_reset();
     int id;
     int after;
+    int unused;
     pt_percent = 100;
     configure(2, 5, 10);
     write_nominal(0, 0);
     write_nominal(3, 1);
     trigger(1, id);
+
+    // A trigger dropped in the windows sets TRIGGER_DROPPED, and the core reset below clears it
+    trigger_keep(0, unused);
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED before a core reset");
     wait_cycles(1200);
 
     // In trace capture, with a read and the trigger held across the release
     core_reset_event(37.0, 2.1, 1, 1'b1, 1'b0, after);
     check_reset_values(1'b1);
+    expect_trigger_dropped(1'b0, "TRIGGER_DROPPED after a core reset");
+    flag_cases_reached(CASE_RESET, CASE_RESET);
     wait_done(after, 20000);
     wait_checked(after);
 
@@ -2124,6 +2330,120 @@ module pnc_tb;
     end
   endtask
 
+  // TRIGGER_DROPPED AGAINST WRITES AND READS OF STATUS
+  // Takes the register port once no access is queued or under way, so an access can be placed on a chosen edge.
+  task automatic hold_host();
+    do begin
+      @(negedge core_clk);
+    end while (host_busy || queued_write.size() > 0);
+    host_lock = 1'b1;
+  endtask
+
+  // Bit 9 of STATUS against a stated value, besides the model's check of every STATUS read.
+  task automatic expect_trigger_dropped(input bit value, input string what);
+    reg_expect(STATUS_ADDR, 32'h0000_0200, {22'd0, value, 9'd0}, what);
+  endtask
+
+  // A trigger dropped while a window is open, and a STATUS write that lands offset edges after the edge at which
+  // TRIG_DROPPED counts the drop (the end of its trigger cycle). The write is acknowledged in the cycle before it
+  // lands, the third after the edge that first samples reg_req, so reg_req rises after the edge four before it lands.
+  task automatic drop_meets_write(input int offset, input logic [31:0] data);
+    longint sampling;
+    longint landing;
+    logic [31:0] unused;
+    int none;
+    hold_host();
+    sampling = cycle + 12;
+    landing = sampling + 1 + longint'(offset);
+    fork
+      fire(sampling, 1'b0, sweep_rate, sweep_drift, 1, 1);
+      begin
+        wait_until(landing - 4);
+        host_transfer(1'b1, STATUS_ADDR, data, unused);
+      end
+    join
+    host_lock = 1'b0;
+    resolve_trigger(1, 0, none);
+    $display("cycle %0d: trigger dropped at edge %0d, STATUS write %h landed at edge %0d", cycle, sampling + 1, data,
+             landing);
+  endtask
+
+  // A trigger dropped while a window is open, and a STATUS read whose register cycle (the cycle before reg_ack) is
+  // offset cycles after the trigger cycle. The drop is counted at the edge that ends the trigger cycle, so the read
+  // shows it only from offset 1 on. The next read must show it in any case.
+  task automatic drop_meets_read(input int offset);
+    longint sampling;
+    logic [31:0] data;
+    int none;
+    hold_host();
+    sampling = cycle + 12;
+    fork
+      fire(sampling, 1'b0, sweep_rate, sweep_drift, 1, 1);
+      begin
+        wait_until(sampling + longint'(offset) - 2);
+        host_transfer(1'b0, STATUS_ADDR, 32'd0, data);
+      end
+    join
+    host_lock = 1'b0;
+    resolve_trigger(1, 0, none);
+    $display("cycle %0d: trigger dropped at edge %0d, STATUS read with register cycle %0d returned %h", cycle,
+             sampling + 1, sampling + longint'(offset), data);
+    if (data[TRIGGER_DROPPED_BIT] !== (offset >= 1)) begin
+      fail($sformatf("STATUS read with its register cycle %0d cycles after the trigger cycle of a drop: bit 9 %b",
+                     offset, data[TRIGGER_DROPPED_BIT]));
+    end
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED in the read after a drop met a read");
+  endtask
+
+  // Every case of the flag, while the trace window of a sweep is open so that each trigger is dropped.
+  task automatic trigger_dropped_cases();
+    int unused;
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after a dropped second pulse");
+
+    // (b) a clear with no drop
+    reg_write(STATUS_ADDR, 32'h0000_0200);
+    expect_trigger_dropped(1'b0, "TRIGGER_DROPPED after a write of one to bit 9");
+
+    // (c) writes with bit 9 at 0, one of them with every other bit at 1, one with bit 8 alone
+    trigger_keep(0, unused);
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after a dropped trigger");
+    reg_write(STATUS_ADDR, 32'hFFFF_FDFF);
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after a write with bit 9 at 0");
+    reg_write(STATUS_ADDR, 32'h0000_0100);
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after a write of one to bit 8 alone");
+    reg_write(STATUS_ADDR, 32'h0000_0000);
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after a write of zero");
+
+    // (a) a drop at the edge at which a clear lands, with the flag set before and with it clear before
+    drop_meets_write(0, 32'h0000_0200);
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after a drop at the clearing edge, flag set before");
+    reg_write(STATUS_ADDR, 32'h0000_0200);
+    expect_trigger_dropped(1'b0, "TRIGGER_DROPPED cleared");
+    drop_meets_write(0, 32'hFFFF_FFFF);
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after a drop at the clearing edge, flag clear before");
+
+    // The clear one edge before and one edge after the drop: the later event decides
+    reg_write(STATUS_ADDR, 32'h0000_0200);
+    drop_meets_write(-1, 32'h0000_0200);
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after a clear one edge before a drop");
+    reg_write(STATUS_ADDR, 32'h0000_0200);
+    drop_meets_write(1, 32'h0000_0200);
+    expect_trigger_dropped(1'b0, "TRIGGER_DROPPED after a clear one edge after a drop");
+
+    // (c) at the edge of a drop, bit 9 at 0
+    drop_meets_write(0, 32'hFFFF_FDFF);
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after a drop with a write of bit 9 at 0 at its edge");
+
+    // (d) a drop counted at the edge that ends the read's register cycle, then at the edge that starts it
+    reg_write(STATUS_ADDR, 32'h0000_0200);
+    drop_meets_read(0);
+    reg_write(STATUS_ADDR, 32'h0000_0200);
+    drop_meets_read(1);
+    reg_write(STATUS_ADDR, 32'h0000_0200);
+    expect_trigger_dropped(1'b0, "TRIGGER_DROPPED cleared after the cases");
+    flag_cases_reached(CASE_DROP_AT_CLEAR, CASE_DROP_IN_READ);
+  endtask
+
   // DR-5: DOUBLE PULSES AND TRIGGERS AROUND THE MINIMUM SPACING
   task automatic run_dr5_triggers();
     int first;
@@ -2132,11 +2452,17 @@ module pnc_tb;
     int unused;
     realtime earliest_close;
     longint start;
+    longint resume;
     configure(0, 0, 0);
     write_nominal(0, 0);
     fire(cycle + 14, 1'b1, 0.0125, 0.0, 2, 1);
     resolve_trigger(2, 1, first);
-    wait_cycles(1000);
+    resume = cycle + 1000;
+    trigger_dropped_cases();
+    if (cycle + 20 > resume) begin
+      fail($sformatf("TRIGGER_DROPPED cases ran until cycle %0d, past cycle %0d", cycle, resume));
+    end
+    wait_until(resume);
     trigger_keep(0, unused);
 
     // At most 5 samples written before the trigger cycle are still in flight, so the window cannot close earlier.
@@ -2240,6 +2566,7 @@ module pnc_tb;
   task automatic run_dr9_nominal();
     int first;
     int second;
+    int unused;
     longint done;
     configure(0, 0, 0);
     write_nominal(0, 0);
@@ -2247,6 +2574,9 @@ module pnc_tb;
     write_nominal(4, 2);
     reg_write(CTRL_ADDR, 32'h0000_0001);
     trigger(1, first);
+
+    // A trigger dropped in the windows sets TRIGGER_DROPPED, which stays through the kernel writes below
+    trigger_keep(0, unused);
     wait_until(sw_trig_cycle[first] + 2700);
     wait_status(32'h0000_0008, 32'h0000_0008, 2000, "compression of sweep 0");
     ready_mode = READY_LOW;
@@ -2272,8 +2602,19 @@ module pnc_tb;
     end
     reg_write(CTRL_ADDR, 32'h0000_0031);
     reg_expect(STATUS_ADDR, 32'h0000_00E0, 32'h0, "NOMINAL_ACTIVE during the compression");
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED with KERNEL_WRITE_DROPPED set");
     reg_write(STATUS_ADDR, 32'h0000_0100);
     reg_expect(STATUS_ADDR, 32'h0000_0100, 32'h0, "KERNEL_WRITE_DROPPED after a write of one");
+    expect_trigger_dropped(1'b1, "TRIGGER_DROPPED after a write of one to bit 8 alone");
+
+    // Another dropped write sets bit 8 again: a write of one to bit 9 alone clears bit 9 and leaves bit 8
+    kernel_write(8, nominal_tap(5, 8), 0);
+    reg_expect(STATUS_ADDR, 32'h0000_0100, 32'h0000_0100, "KERNEL_WRITE_DROPPED after another dropped write");
+    reg_write(STATUS_ADDR, 32'h0000_0200);
+    reg_expect(STATUS_ADDR, 32'h0000_0300, 32'h0000_0100, "STATUS bits 8 and 9 after a write of one to bit 9 alone");
+    reg_write(STATUS_ADDR, 32'h0000_0300);
+    reg_expect(STATUS_ADDR, 32'h0000_0300, 32'h0, "STATUS bits 8 and 9 after a write of one to both");
+    $display("cycle %0d: STATUS bits 8 and 9 each cleared by their own bit alone", cycle);
     wait_cycles(2000);
     ready_mode = READY_HIGH;
     wait_done(first, 30000);
