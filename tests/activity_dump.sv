// Dumps the ports of the gated units of the bench's pnc for a window of core clocks from the first accepted trigger.
`timescale 1ns / 1ps

module activity_dump;

  string   folder = ".";
  longint  window = 33333;        // three sweeps of 11,111 cycles
  longint  clocks = 0;            // rising edges of the core clock since time zero
  longint  start_cycle = -1;
  longint  dumped = 0;
  longint  scan_clocks = 0;
  realtime start_time;

  initial begin
    void'($value$plusargs("activity_dir=%s", folder));
    void'($value$plusargs("activity_clocks=%d", window));

    // SWEEP BOUNDARY
    // trig_accept is combinational, so it is sampled at the edge that accepts the trigger, before the
    // registers of that edge update. A trigger taken in test mode, on scan_clk, does not count.
    forever begin
      @(posedge pnc_tb.dut.clk);
      clocks++;
      if (!pnc_tb.dut.test_mode && pnc_tb.dut.u_sweep_ctrl.rst_n && pnc_tb.dut.u_sweep_ctrl.trig_accept) begin
        break;
      end
    end
    start_cycle = clocks;
    start_time = $realtime;
    $display("activity: sweep boundary at %0.3f ns, core cycle %0d", start_time, start_cycle);

    // DUMP
    $dumpports(pnc_tb.dut.u_sweep_ctrl, {folder, "/u_sweep_ctrl.evcd"});
    $dumpports(pnc_tb.dut.u_reg_if, {folder, "/u_reg_if.evcd"});
    $dumpports(pnc_tb.dut.u_resid_gen, {folder, "/u_resid_gen.evcd"});
    $dumpports(pnc_tb.dut.u_kernel_gen, {folder, "/u_kernel_gen.evcd"});

    // The dump opens with the clock high, so it holds the edges after the boundary's. It stops at the
    // falling edge after the last of them, because an edge at the stop time itself is not written.
    while (dumped < window) begin
      @(posedge pnc_tb.dut.clk);
      clocks++;
      dumped++;
      if (pnc_tb.dut.test_mode) begin
        scan_clocks++;
      end
    end
    @(negedge pnc_tb.dut.clk);
    $dumpportsoff;
    $dumpportsflush;
    $display("activity: dump ended at %0.3f ns, core cycle %0d, %0d core clocks after the boundary", $realtime,
             clocks, dumped);
    if (scan_clocks > 0) begin
      $display("activity: %0d clocks of the dump came from scan_clk in test mode", scan_clocks);
    end
  end

  final begin
    if (start_cycle < 0) begin
      $display("activity: no sweep boundary in the run");
    end else if (dumped < window) begin
      $display("activity: the run ended %0d core clocks after the boundary, short of %0d", dumped, window);
    end
  end

endmodule
