Timing closure at 8.7 ns
========================

This record lists the worst setup and hold endpoints of both modes at the three sign-off corners, what their delay
is made of, and the core clock period that the routed layout would close at. It is the base for a faster speed grade.

The figures come from the routed layout in the build cache, made from the flow inputs of commit abf6200, which are
unchanged since 85cc419. Its DEF (``6_final.def``, SHA-256 ``1d0afa6b30a9819c...``) is the layout of the whole
sign-off, whose slack check gave the same func figures. The post-route ECO stage, which repairs hold, comes after this layout:
the hold table below was taken again on the final layout, and the setup rows were read there too and did not change.

The paths were reported with ``make NUM_CORES=4 closure-paths`` at commit f7d46ba. Each mode and corner runs in an
OpenROAD session of its own, which reads the routed DEF with the LEFs and that corner's Liberty, the mode's
constraints and the corner's extracted parasitics (``build/views/pnc_CORNER.spef``, with 1.12, 1.00 and 0.88 times
the nominal capacitance at slow, typical and fast). ``scripts/closure_paths.tcl`` writes
``build/closure/paths_MODE_CORNER.rpt``, and the target writes the DEF's checksum beside them. The same command
on the final layout refreshes every figure here. The script judges nothing.

The func figures equal the sign-off's slack check (setup +0.926 ns slow and +1.114 ns typical, hold +0.040 ns
fast). In shift mode setup and recovery read 30 ps lower than the sign-off's (+13.314 against +13.344 ns, and
+11.768 against +11.798 ns). The cause of that difference was not found. It does not bear on the period.

Worst endpoints
---------------

The launch is the clock latency plus the clock-to-output delay, or the input delay for a port. Cells and wires are
the rest of the data path. All delays carry the constraints' 5% derates.

.. list-table:: Three worst setup endpoints (shift: recovery, which is worse than setup there)
   :header-rows: 1

   * - mode, corner
     - slack
     - start point
     - endpoint
     - make-up of the path
   * - func, slow
     - +0.926 ns
     - ``u_resid_ram.u_sram/A_DOUT[0]``
     - ``u_resid_ram.rdata[0]``
     - SRAM clock-to-output 6.746 ns, one buffer 0.275 ns, wires 0.015 ns
   * - func, slow
     - +0.977 ns
     - ``u_resid_ram.u_sram/A_DOUT[4]``
     - ``u_resid_ram.rdata[4]``
     - SRAM 6.749 ns, one buffer 0.241 ns, wires 0.011 ns
   * - func, slow
     - +0.978 ns
     - ``u_out_q_ram.u_sram/A_DOUT[63]``
     - ``u_out_q_ram.rdata[63]``
     - SRAM 6.818 ns, one buffer 0.176 ns, wires 0.006 ns
   * - func, typical
     - +1.114, +1.116, +1.116 ns
     - ``lane_b_data[2]``, ``lane_b_data[3]``, ``lane_a_data[0]``
     - the rising capture flops of those bits
     - input delay 8.2 ns, one input buffer 0.081 ns, wires 0.022 ns
   * - func, fast
     - +1.146, +1.147, +1.147 ns
     - the same three lane bits
     - the same flops
     - input delay 8.2 ns, one input buffer 0.055 ns, wires 0.016 ns
   * - shift, slow
     - +11.768 ns (three)
     - ``core_rst_n``
     - ``u_sweep_ctrl.remainder[6]``, ``[7]``, ``[8]`` (reset pin)
     - input delay 20 ns after a 2.319 ns reference latency, one gate and 25 buffers 6.290 ns, wires 0.155 ns
   * - shift, typical
     - +14.464 ns (three)
     - ``core_rst_n``
     - the same flops
     - one gate and 25 buffers 3.843 ns
   * - shift, fast
     - +16.018 ns (three)
     - ``core_rst_n``
     - the same flops
     - one gate and 25 buffers 2.433 ns

The worst true setup check in shift mode is ``core_rst_n`` into the enable of ``u_out_buf.u_clock_gate`` (+13.314,
+15.403 and +16.602 ns at slow, typical and fast).

.. list-table:: Three worst hold endpoints on the final layout, after the post-route ECO
   :header-rows: 1

   * - corner
     - slack
     - start point
     - endpoint
     - make-up of the path
   * - slow
     - +0.193 ns
     - ``u_trace_buf.write_data[30]``
     - ``u_trace_ram0.u_sram/A_DIN[30]``
     - SRAM hold time 0.969 ns, SRAM clock 0.228 ns after the flop's, two hold cells 0.865 ns and one buffer
   * - slow
     - +0.196 ns
     - ``u_trace_buf.write_data[29]``
     - ``u_trace_ram0.u_sram/A_DIN[29]``
     - hold time 0.955 ns, SRAM clock 0.229 ns after, two hold cells 0.845 ns and one buffer
   * - slow
     - +0.206 ns
     - ``u_trace_buf.write_data[25]``
     - ``u_trace_ram0.u_sram/A_DIN[25]``
     - hold time 0.925 ns, SRAM clock 0.244 ns after, two hold cells 0.839 ns and one buffer
   * - typical
     - +0.142 ns
     - ``u_out_buf.out_i_wdata[44]``
     - ``u_out_i_ram.u_sram/A_DIN[44]``
     - hold time 0.602 ns, SRAM clock 0.093 ns after, three hold cells 0.605 ns
   * - typical
     - +0.143 ns
     - ``u_trace_buf.write_data[30]``
     - ``u_trace_ram0.u_sram/A_DIN[30]``
     - hold time 0.584 ns, SRAM clock 0.125 ns after, two hold cells 0.544 ns and one buffer
   * - typical
     - +0.145 ns
     - ``u_trace_buf.write_data[25]``
     - ``u_trace_ram0.u_sram/A_DIN[25]``
     - hold time 0.560 ns, SRAM clock 0.139 ns after, two hold cells 0.530 ns and one buffer
   * - fast
     - +0.102 ns
     - ``u_out_buf.out_i_wdata[44]``
     - ``u_out_i_ram.u_sram/A_DIN[44]``
     - hold time 0.389 ns, SRAM clock 0.051 ns after, three hold cells 0.406 ns
   * - fast
     - +0.102 ns
     - ``u_trace_buf.write_data[18]``
     - ``u_trace_ram0.u_sram/A_DIN[18]``
     - hold time 0.392 ns, SRAM clock 0.069 ns after, one hold cell 0.139 ns and two buffers
   * - fast
     - +0.102 ns
     - ``u_lane_b_rx.rise_capture[2]``
     - ``u_lane_b_rx.sample[8]``
     - lane B clock 0.183 ns later at the capture flop, one hold cell 0.086 ns (shift: ``reg_wdata[26]`` into
       ``u_reg_if.wdata_pin[26]``, +0.102 ns, the other two the same)

Before the ECO, on the layout named above, the worst hold was +0.131 ns at slow (``u_trace_ram0`` ``A_DIN[31]``),
+0.107 ns at typical and +0.040 ns at fast, into ``u_trace_ram1`` ``A_DIN[46]`` (two hold cells 0.188 ns) and
``u_est_ram`` ``A_DIN[27]`` (no hold cell). The hold rows above come from ``make NUM_CORES=4 closure-paths`` at commit
a3eb000 on the layout after the ECO (``6_final.def``, SHA-256 ``8405818d6d61f723...``). Its setup rows are unchanged to
the picosecond, and so is the shift recovery.

Causes
------

Setup at the slow corner is set by the SRAM read. ``u_resid_ram`` (512x32) gives its read data 6.746 ns after its
clock, which is 78% of the 8.7 ns period. Its clock comes through ``core_clk_sram_buf_2`` and arrives 0.211 ns after
the capture flop's, and the capture flop sits about 480 um west of the SRAM, near its loads, so a buffer
(``max_cap4940``) drives about 0.5 mm of wire. With the setup time (0.384 ns) and the uncertainty (0.261 ns), less
0.118 ns of common clock path, the path needs 7.774 ns. The 512x64 output RAMs follow within 0.05 ns.

At the typical and fast corners the lane capture flops are worst, and their slack is set by the constraints, not by
the layout: 8.2 ns of the 10 ns half cycle go to the ADC, 0.6 ns to uncertainty, and the path inside is one input
buffer. The typical lane spread is 0.018 ns (lane A) and 0.021 ns (lane B), from ``make NUM_CORES=4
check-lane-spread`` at commit b69f5b2, against 0.019 and 0.025 ns at slow and 0.011 and 0.013 ns at fast.

Shift mode has over 11 ns of margin at every corner. Its worst path is the release of ``core_rst_n``, which test mode
takes past the synchronizers, through the reset buffer tree of 25 stages.

Hold is worst into the SRAM data inputs. The SRAMs ask for 0.98 ns of hold at slow and 0.39 ns at fast, and their
clocks arrive after those of the flops that feed them, most of all behind the ``u_trace_buf`` clock gate. The flow's
hold repair (margin 0.1 ns) covered it with two hold cells on each trace RAM bit, and routing left 40 ps at fast. The
``u_est_ram`` inputs reached the same 40 ps with the delay of their own gate and buffers. The post-route ECO
(``runs/006-eco.rst``) timed the routed wires and brought every end back over the 0.1 ns margin, so the fast corner now
has 102 ps at three ends of different kinds.

Period
------

Only the core clock's paths move with its period. The lane clocks (20 ns) and ``scan_clk`` (40 ns) keep their
slack, and so does every hold check. For the core clock we assume the following:

- The uncertainty stays at 0.261 ns, the smallest that the specification allows. Held at 3% of the period instead,
  it would give back 0.03 ns for every nanosecond taken off.
- The 5% derates act on the path delays, which do not change, so a path's slack falls one for one with the period.
- The core clock's port budgets are fixed in nanoseconds by the specification (for example 3.5 ns for
  ``stream_ready``), so port paths also lose one for one. Only the scan ports' budgets in func mode are half a
  period, and lose half.
- The bounds of one core period on the FIFO and reset crossings would follow the period. They have 6.9 ns and more
  to spare.

With these, the block closes at 8.7 - 0.926 = 7.774 ns (128.6 MHz) at the slow corner, or at 7.745 ns with
uncertainty held at 3%. The typical and fast corners are far from binding, with +3.101 and +3.315 ns of core clock
setup (``pt_in_data`` into ``u_pt_pipe``, through its 4.7 ns budget). To check the step, the slow func session was
run again with ``scripts/closure_paths.tcl`` at commit f7d46ba on a copy of the func constraints whose
``create_clock`` for ``core_clk`` has a period of 7.78 ns and nothing else changed. It gave +0.006 ns at
``u_resid_ram.rdata[0]``, and every core clock setup and recovery slack fell by 0.920 ns. The one-period bounds kept
their slack, since the copy left them at 8.7 ns.

The endpoints that follow it come from the report's count of setup endpoints near the worst (slow, func). Each row
gives the endpoints that fail at that period, beyond the one above.

.. list-table::
   :header-rows: 1

   * - period
     - failing endpoints, by the block of their start point
   * - 7.674 ns
     - 21 SRAM read bits (13 ``u_resid_ram``, 6 ``u_out_i_ram``, 2 ``u_out_q_ram``)
   * - 7.474 ns
     - 107 SRAM read bits, and ``u_reg_if.state[2]`` into ``u_reg_if.reg_rdata[28]`` (+1.114 ns: 10 gates and
       3 buffers, 6.232 ns of cells)
   * - 7.174 ns
     - all 160 read bits of the three SRAMs, 52 ``u_rotator``, 9 ``u_mac_array``, 4 ``u_reg_if``, 4
       ``u_trace_buf``, 1 ``u_cordic``
   * - 6.574 ns
     - also 136 ``u_cordic``, 130 ``u_rotator``, 89 ``u_mac_array``, 48 reset recoveries from ``u_core_rst_sync``
       (22 buffers), 44 ``u_trace_buf``, 35 ``u_kernel_ram`` reads, 33 ``u_sweep_ctrl`` and others

Next by kind are the reset recovery (+1.664 ns, fails below 7.036 ns), the ``stream_ready`` input (+2.151 ns, below
6.549 ns) and the register paths into the SRAMs (``u_reg_if.cmd_addr[6]`` into ``u_kernel_ram`` write enable,
+2.512 ns, below 6.188 ns).

What limits a faster core clock is therefore the SRAM access time at 1.08 V and 125 C. Without skew, wire or
buffer, a registered read of these SRAMs needs 6.75 + 0.38 + 0.26 = 7.39 ns (135 MHz). Two changes to the layout
could move the period toward that, and neither was tried: clocking the SRAMs earlier, which would also widen the
hold margin into their inputs (their setup paths have 2.5 ns to spare), and placing each read data flop beside its
SRAM. Beyond about 7.4 ns the read must take more than one cycle, which is an RTL change. The register read-back in
``u_reg_if`` (7.586 ns) and the cordic, rotator and MAC logic (from about 7.2 ns) come next.

What was not run or proved
--------------------------

- The period was checked only at the slow corner in func mode, with the uncertainty, the port budgets and the one
  period bounds left as they are. No layout was made at a shorter period, and placement and repair would move every
  figure here.
- Power rises with the clock rate and was not run again. The IR margin is in ``runs/010-ir-sensitivity.rst``.
- The hold rows near the trace RAMs come before the post-route ECO stage.
- The 30 ps difference in shift mode against the sign-off's slack check is not explained.
