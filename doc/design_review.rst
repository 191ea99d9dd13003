Sicamous-PNC design review
==========================

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases through it.
A second review of the plan added four cases (R2-1 to R2-4), and writing the specification and the RTL turned up seven more (S-1 to S-7).
S-8 is a fault of the reset synchronizers that releases 1.0 to 1.4 carry.
The release 1.1 change (``SWEEP_CYCLES``, the revision ties and the spare cells) had the same review, from the requirements
and the changed plan alone, which gave E-1 to E-6. The release 1.2 change (``STATUS.TRIGGER_DROPPED`` and revision 0x03, made
in metal from the spare cells) was reviewed from the requirements and the change's specification alone, which gave M-1 to
M-12. The plan of the 133 MHz grade ``pnc133`` was reviewed from the requirements and the grade's plan alone, which gave
G-1 to G-4. Two items that release 1.2 left open under the flow's own margins, shift-mode hold at the fast corner
and the distance to a free spare, are carried into the grade's layout as RV-16 and RV-17. The plan of release 1.4 (the
grade within 1.2's power by clock gates put in at synthesis) was reviewed from the requirements and that plan alone, which
gave P-1 to P-5. The reset synchronizer repair of release 1.5 (S-8) was reviewed from the requirements and the changed
specification alone, which gave RS-1 to RS-7.
Each row gives the failing case, its severity, the fix now in the specification (Sicamous-PNC specification and
Sicamous-PNC interface), and the bench run or flow run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-1
     - Wrapped difference, deskew filter and one accumulator only unwrap the beat. A constant 5 MHz beat gives a phase
       ramp in the estimate, so the kernel is a tone instead of the chirp replica.
     - serious
     - ``phase_track`` unwraps, filters the unwrapped beat phase, then integrates it to the sweep phase with a programmable
       gain.
     - bench ``dr1_estimate``: quadratic estimate for a constant beat, compressed peak in the right bin for linear and
       nonlinear sweeps
   * - DR-2
     - A lane-clock counter latched by the core trigger is a multi-bit crossing (0x0FFF to 0x1000 can read 0x1FFF), and a
       synchronized count still misses the first sample by the samples in flight.
     - serious
     - The core counts FIFO pops from the read side's reset and latches the count of each window's first sample.
     - bench ``dr2_indices`` at several lane-to-core phases, sign-off crossings check
   * - DR-3
     - The core reset released FIFO A's write pointers on a ``core_clk`` edge while a lane edge could fall in the recovery
       window, splitting binary and Gray pointers.
     - serious
     - One reset synchronizer for each release in each domain that it clears, five in all (see S-8).
     - bench ``dr3_core_reset`` and ``dr3_lane_reset``: each reset alone in mid-traffic at several phases, with an access in the first cycle after each
       release, sign-off crossings check
   * - DR-4
     - With compressions back to back, ``resid_gen`` could only start after the rotation ended, so the first bins of the
       next sweep took the previous residual phases.
     - serious
     - Two pointer compares between ``resid_gen`` and the rotator, through two-bit counts of finished sweeps.
     - bench ``dr4_backpressure``: long stream back-pressure forcing back-to-back compressions, checked bit for bit
   * - DR-5
     - A second trigger 1,000 cycles after the first found a free bank, so two sweeps shared 589 samples and their
       references met in the estimator.
     - serious
     - A trigger is dropped and counted while a window is open, the estimator is busy or no bank is free. The
       specification gives the spacing.
     - bench ``dr5_triggers``: double pulses, spacing at and just under the minimum
   * - DR-6
     - A lane clock that stops in mid-window leaves the kernel never ready and stalls the block until a core reset.
     - serious
     - Each window has a deadline (5% over its length at 2.3 core cycles a sample, 2.67 at ``pnc133``). Missing samples
       are zero, a short reference selects the nominal kernel, and the status names the lane.
     - bench ``dr6_clock_stop``: each lane clock stopped in mid-window and restarted
   * - DR-7
     - An SRAM clock branch 0.5 ns early, with 5% derates over 1.5 ns, gives 0.62 ns of skew against 0.6, and the plan's
       hold figures were too low for the slow-corner Liberty (about 1.0 ns, up to 1.38 ns).
     - serious
     - Macro clock pins balanced with the flops. Two delay cells on each data and address bit, about 800 cells.
     - clock-tree skew and insertion script with macro pins, sign-off hold at slow and fast
   * - DR-8
     - East of a centered 80 um clock channel, ``u_trace_ram1``, halos and ``u_est_ram`` need 1,093 um of 1,090, leaving no
       room for the lane B region.
     - serious
     - The clock and test channel moves west to about x = 840 um, and a trunk carries ``core_clk`` to the die center.
     - floorplan check in CI, placed layout picture
   * - DR-9
     - A host rewrite of the nominal slot meets port B's read of the same word with probability 1/32 a write, and the
       macro model hides it.
     - minor
     - A host write to the slot in use is not written (see R2-3). The kernel wrapper asserts that port A never writes the
       word port B reads in the same cycle.
     - wrapper assertion in every bench run, bench ``dr9_nominal``: nominal rewrite during a fallback sweep
   * - DR-10
     - 114 register and stream pins at 0.96 um on Metal2 need 109 um, against a 100 um channel.
     - minor
     - A 120 um north pin channel, with pins on Metal2 and Metal4.
     - floorplan check in CI (pin sides and spacing)
   * - R2-1
     - A short lane reset or clock pause in mid-window loses 12 samples. The window still fills before its deadline, so
       every later sample sits 12 places early with no zeros and a clean status, and the lane reset also cleared the
       loss flag.
     - serious
     - A lane clear or a gap of 8 core cycles with no sample closes the window as lost. The rest is zero, and the per-sweep
       flag survives lane resets.
     - bench ``lane_loss`` (12-sample lane reset, 200 ns pause, 25 ns hiccup that must not count)
   * - R2-2
     - A lane reset cleared the core-side read pointer, sample count and loss flag asynchronously, in mid-cycle, while
       ``sweep_ctrl`` sampled them.
     - serious
     - The core-side lane reset passes two more core flops and acts only as a synchronous clear. A word popped up to one
       cycle before the clear is discarded.
     - bench ``dr3_lane_reset`` (lane A reset 0.3 ns before a core edge inside a window), sign-off crossings check
   * - R2-3
     - A host write to the nominal slot waited for the compression to end, which could take unbounded time under stream
       back-pressure, and a write sequence across a compression start gave a mixed kernel with clean status.
     - serious
     - Writes to the slot in use are acknowledged at once, not written, and flagged. The host writes a spare slot and
       switches ``CTRL.NOMINAL_SLOT``, which takes effect between compressions and shows in ``NOMINAL_ACTIVE``.
     - bench ``dr9_nominal`` with the stream stalled
   * - R2-4
     - A clean sweep accepted while a lossy one was still streaming overwrote the status, so the host took the damaged
       data as good.
     - serious
     - Each sweep carries its own record, published with its sweep number when its last word is accepted.
     - bench ``dr6_clock_stop`` and ``lane_loss`` (records of lost sweeps with the next sweep accepted)
   * - S-1
     - The plan gave the reference window as 256 samples plus the filter spans, without a count, so the estimate could
       not be specified bit for bit.
     - minor
     - 289 samples: 256 points plus 30 of Hilbert span and 3 of deskew span.
     - every bench run that checks the stream against the model
   * - S-2
     - The kernel-ready bound is measured inside the block, where the bench cannot see it.
     - minor
     - ``KERNEL_LATENCY`` reports the cycles from the last reference pop to the last kernel write.
     - bench ``workload`` (``FIGURE kernel_cycles``)
   * - S-3
     - The next sweep's estimator could overwrite the estimate SRAM while ``resid_gen`` of the previous sweep, held back by
       the rotator, was still reading it.
     - serious
     - The estimator counts as busy until its residual table is written, so the next trigger waits.
     - bench ``dr4_backpressure`` and ``dr5_triggers``
   * - S-4
     - With resettable capture flops, a lane reset lost the first half sample, so the sample-0 rule differed between a lane
       reset and a core reset.
     - minor
     - The capture flops have no reset and the write side arms one edge after release, so sample 0 follows one rule. The
       sample register and the write side share one synchronizer (S-8).
     - bench ``dr2_indices`` and ``dr3_lane_reset``; reset-release bench (S-8)
   * - S-5
     - A trigger in the first cycle after a reset opened its windows about 10 cycles before sample 0 could arrive, so the
       8-cycle gap rule lost the sweep at some lane phases and not at others.
     - minor
     - The gap rule waits for the lane's first sample after its read side leaves reset. Until then the deadline alone
       applies. A core reset raises no lane clear (S-8).
     - bench ``dr3_core_reset`` (trigger held and pulsed in the first cycle, clean sweep required); reset-release bench
       (S-8)
   * - S-6
     - With ``CTRL.NOMINAL_SLOT`` at 1 or 2, ``kernel_gen`` could write the slot that a fallback compression reads, and the
       two kernel-store ports could meet on one word.
     - serious
     - A write of 1 or 2 to ``NOMINAL_SLOT`` keeps the previous value.
     - bench ``dr9_nominal``, wrapper assertion
   * - S-7
     - ``resid_gen`` and the rotator could both want the residual SRAM in one cycle, and neither unit can stall.
     - serious
     - The rotator read goes first, and the write waits in a two-entry buffer for the next free cycle. Only written words
       count toward the rotator's limit, and an assertion fires if the buffer overflows.
     - bench ``dr4_backpressure`` (back-to-back sweeps), checked bit for bit
   * - S-8
     - ``sweep_trig`` held high across a core reset release, with the lane A read-side synchronizer (then fed by
       ``lane_a_rst_n`` and ``core_rst_n``) taking the release one edge after the core's. The one-cycle lane A clear that
       followed closed the newly opened trace window as lost (``TRACE_LOST``). Likewise, a lane release taken by the
       receiver's own synchronizer one lane edge after the write side's left the sample register in reset while the FIFO
       wrote, so lane sample 0 was a zero that the ADC never sent.
     - serious
     - One synchronizer for each release in each domain that it clears. The lane receiver's sample register and the FIFO
       write side share ``u_lane_x_wr_rst_sync``, and ``u_lane_x_rd_rst_sync`` takes ``lane_x_rst_n`` alone, since the core
       reset clears the FIFO read side itself.
     - directed reset-release bench ``tests/reset_release_tb.sv`` (``make reset-release``), which fails on the sources
       before the repair (``make reset-release-bad``)
   * - E-1
     - The sweep time was given as trigger to last word, but the record publishes one edge after the transfer, so the count
       could be read at that edge (*n* + 1), at the transfer (*n*) or one before (*n* - 1), and a bench and an RTL of
       different authors could differ by one.
     - moderate
     - The specification names the publication edge (*E*\ :sub:`n+1`) and the counter's value at each edge, so the
       published time is exactly *n*.
     - every bench run that publishes a sweep, against the bench's own measure and the model
   * - E-2
     - The consistent-read rule compared only the sweep number. A read across the first publication after a reset (number
       0, valid 0 then 1), or across a core reset, passed with mixed records.
     - moderate
     - The host repeats if any bit of ``LAST_SWEEP`` changed, and valid 0 means no record. That does not cover a core
       reset, after which a new sweep 0 can publish the same ``LAST_SWEEP`` as before it, so a core reset during the reads
       starts them again.
     - interface rule; bench reads ``SWEEP_CYCLES`` between two ``LAST_SWEEP`` reads
   * - E-3
     - A register read that meets a publication had no stated outcome.
     - minor
     - A read returns the register as it stands in the cycle before ``reg_ack``. Between registers the order is free.
     - interface table of requests that meet
   * - E-4
     - The 100 added registers had no clock, reset or scan plan: a leaf at 8 loads would break the fanout limit, and one
       chain taking all of them would be 100 flops longer than the others.
     - moderate
     - Each added register takes the nearest ungated core leaf with room, the core's synchronized reset, and one of six
       runs of about 17 into the six core chains.
     - functional ECO run record; sign-off clocks and electrical; scan shift check (run 015)
   * - E-5
     - "The nearest leaf" for a used spare flop could be a gated leaf, a lane capture branch (a crossing, and load on the
       lane spread) or a full leaf, and its chain could be another domain's.
     - moderate
     - The rule names the nearest ungated leaf of the flop's own domain with fewer than 8 loads, never a capture branch,
       a chain of the same domain, and a rerun of the lane-spread and clock-tree checks.
     - specification, Revision and later changes (no spare is used in 1.1)
   * - E-6
     - A spare flop is held in reset by its tied reset pin, and the cluster has no net that could release it.
     - moderate
     - A used spare flop takes its domain's synchronized reset net.
     - specification, Revision and later changes (no spare is used in 1.1)
   * - M-1
     - "The register cycle" was not defined. A drop counted at the edge that starts the cycle before ``reg_ack`` reads 1 if
       that is the register cycle and 0 if the first cycle of the access is, so a bench and the RTL could differ by an edge.
     - moderate
     - The flag is read as it stands in the cycle before ``reg_ack``, the rule of every register. A drop counted later
       shows at the next read.
     - bench ``dr5_triggers``: a drop at the edge that starts and at the edge that ends a read's cycle before ``reg_ack``
       (reads 1 and 0), then the next read; every ``STATUS`` read of every run against the model
   * - M-2
     - A drop counted between a read that showed the flag and a clear that lands later is cleared with the flag, so "no
       drop is lost" held only for a drop at the clearing edge itself.
     - minor
     - The specification says so, and that a host which must see every drop reads ``TRIG_DROPPED`` after its clear.
     - bench ``dr5_triggers``: a clear landing one edge after a drop (flag ends clear, count one higher)
   * - M-3
     - Set and clear cases: drop and clear at one edge, clear alone, a write of 0 to bit 9, bit 8 alone, drops on
       successive triggers.
     - none
     - The specification states each outcome.
     - bench ``dr5_triggers`` (cases a to d, and since the grade's bench a drop as ``TRIG_DROPPED`` wraps from 0xFFFF, with
       a clear at 0xFFFF before it and after it) and ``dr9_nominal`` (bits 8 and 9 each cleared by their own bit)
   * - M-4
     - The change named no nets to tap. Bit 8's clear (strobe and write data bit 8) would not clear on 0x200, a partial
       decode of address [7:0] = 0x10 would clear on a kernel store write to 0x110, and a select without the read
       qualifier would put the flag on the read data of a ``STATUS`` write.
     - moderate
     - The nets are found by function in the 1.1 netlist: a register write to the full address 0x010 in the acknowledge
       cycle, a register read of 0x010 in the register cycle, and the drop pulse. Each is the AND of two existing nets.
     - sign-off ``equiv`` and ``rtl`` of the rewired layout against the 1.2 RTL; functional change run record
   * - M-5
     - Can the spares within reach build it? With the decoded nets in the netlist, one cluster suffices; without them,
       about 18 gates from five clusters up to 300 um away.
     - minor
     - Two clusters 540 um apart: x08_y04 (MUX2, NAND2, inverter, a21o, flip-flop) for the flag beside its nets, and
       x05_y04 (MUX2, a21o) beside the read data register. No base-layer change was needed.
     - sign-off ``frozen`` (``base_layers`` kept); own spare check lists the used spares
   * - M-6
     - A scan hop from a flop on another leaf can fail hold in shift, and a flop more in the longest core chain breaks
       the balance rule.
     - moderate
     - The flag goes into a chain shorter than the longest, at the link that adds the least wire.
     - sign-off ``slack`` (shift hold at fast); own scan shift check (the chain of ``scan_in[6]`` one flop longer)
   * - M-7
     - A reset taken ahead of the test-mode bypass would not clear the flag from ``core_rst_n`` in test mode.
     - moderate
     - The flag's reset is the net that resets ``TRIG_ACCEPTED`` bits 8 and 9, a leaf of the core reset tree after the
       bypass.
     - sign-off ``crossings`` (reset scheme of ``core_rst_n``); bench ``passthrough``, since the grade's bench: the flag
       set by a drop on ``scan_clk`` in test mode and cleared by ``core_rst_n`` there. The bench cannot tell the bypassed
       release from the synchronized one, since the asynchronous assertion clears the flag in either
   * - M-8
     - A spare pin left on its tie keeps the flag at 0, and a gated leaf would miss drops while the register port is idle.
     - none
     - The flag takes an ungated core leaf (7 loads with it).
     - own clock-tree check; bench ``dr3_core_reset`` (a core reset clears a set flag)
   * - M-9
     - A gate behind the read data register would show a drop in the ``reg_ack`` cycle and change the output timing.
     - none
     - The a21o stands ahead of the register, so the port path stays register to pin.
     - own boundary check against the 1.1 model (largest change 2.9 ps)
   * - M-10
     - The spare share of about 1.5% did not name its base.
     - minor
     - The share is of the layout's logic cells (665 of 41,833 in release 1.1).
     - own spare check
   * - M-11
     - The flag's register is a spare named ``spare_x08_y04_sdff`` in the layout and ``u_reg_if.trigger_dropped`` in the
       RTL, and a comparison that pairs registers by name would leave both unmatched.
     - minor
     - The flag's output net takes the RTL name, and both equivalence checks pair registers by function.
     - sign-off ``equiv`` and ``rtl``
   * - M-12
     - 0x02 to 0x03 moves bit 0 alone, from its tie-low cell to the tie-high spare beside it.
     - none
     - None needed.
     - bench ID check at the end of every run; reset-state check; own spare check (revision byte 0x03)
   * - G-1
     - The window deadlines count core cycles at 2,473 per 1,024 samples (5% over 2.3 core cycles a sample). At 7.5 ns a
       sample takes 2.667 core cycles, so the trace deadline falls at cycle 2,473 while sample 1,023 arrives near cycle 2,733,
       and the reference deadline at 697 against about 773. Every sweep would end with both windows lost, the trace tail
       zeroed and the nominal kernel used. The bench's expected deadlines used the same constant.
     - serious
     - The rate is the grade's (2,867 at 7.5 ns), set by ``PNC_GRADE`` in one RTL source, and the 1.2 netlist is unchanged.
       The host reads the grade in ``GRADE``, and the bench takes the grade from the period it runs at.
     - bench, every run under ``pnc`` at 8.7 ns and under ``pnc133`` at 7.5 ns (deadline runs ``dr6_clock_stop`` and
       ``lane_loss``); own check ``check-grade-115`` (the 1.2 netlist, byte for byte); ``make release-1.2`` (the 1.2 final
       DEF to its checksum); planted fault ``grade133_deadline_rate_115``
       caught by the bench at 7.5 ns (run 023)
   * - G-2
     - The 512x64 read at the slow corner is 6.79 to 6.81 ns derated with a small load, the scan flop's setup about
       0.33 ns and the uncertainty 0.225 ns: 7.35 to 7.43 ns of 7.5. With the macro clock 0.21 ns late as in 1.2, 128
       read bits sit at -0.03 to +0.06 ns.
     - serious
     - Read data flops at the macro pin edge with no buffer between, and an early clock branch of about 0.3 ns on the
       three 512-word macros, budgeted against the 0.6 ns skew limit. A read bit still under +0.1 ns after the clock tree
       would take a second read register in the grade's RTL.
     - the grade's trial layout at the slow corner, all 160 read bits listed at placement and after the clock tree;
       on the final layout, sign-off slack (+0.347 ns setup at ``u_out_q_ram`` read data) and own check
       ``check-read-bits-133`` (every bit +0.347 ns or more, none buffered), with the planted buffered read register
       caught (runs 022 and 023)
   * - G-3
     - The drop-in claim had no target on clock insertion. The chip's tree delivers ``core_clk`` for 1.2's insertion
       (1.901, 1.197, 0.822 ns). A grade tree of 2.15 ns at slow takes 0.25 ns off the neighbours' setup at ``reg_rdata``,
       the stream and ``pt_out``, whose budgets stay in nanoseconds, and a tree of 1.65 ns takes as much off their hold.
     - serious
     - The grade's insertion stays within 25 ps of 1.2's at each corner, measured with the early macro branch built.
     - the grade's clock-tree check at three corners against 1.2's figures: 1.906, 1.210 and 0.839 ns on the final
       layout, +5, +13 and +17 ps, after the post-route ECO set the trunk's head (run 022); the grade's timing models
       against the 1.2 models at the ports, listed by interface (own check ``check-boundary`` with ``GRADE=133``)
   * - G-4
     - The capture takes 20.48 us whatever the clock, 2,731 core cycles at 7.5 ns against 2,355 at 8.7 ns, so the sweep
       becomes about 10,981 of 11,111 cycles. Each sample of trace delay adds 2.67 cycles, and the bound is missed from
       about 49.
     - minor
     - The specification gives the 7.5 ns timeline and states that the grade meets 11,111 cycles for ``TRACE_DELAY`` up to
       45 samples, with a reference window that ends at least 30 samples before the trace window (``REF_DELAY`` + 319 no
       more than ``TRACE_DELAY`` + 1,024).
     - bench ``workload`` at 7.5 ns (``bench_sweep_cycles``, and a sweep at ``TRACE_DELAY`` 45 within the bound);
       sign-off goals, 10,981 of 11,111 cycles (run 023)
   * - RV-16
     - Shift-mode hold at the fast corner was +0.099 ns at the tester ports in release 1.2, met but under the flow's
       0.1 ns margin, and the grade's trial layout had no repair after routing (``u_est_ram`` ``A_DIN[30]`` +0.020 ns,
       ``pt_out_data[71]`` +0.062 ns at the fast corner).
     - minor
     - The grade's flow repairs hold after the clock tree and after global routing, and its post-route ECO repairs
       both modes at the slow and fast corners to the 0.1 ns margin on extracted parasitics.
     - sign-off slack of ``pnc133``: hold +0.100 ns fast in both modes (``u_lane_a_rx.sample[8]``), ``u_est_ram``
       ``A_DIN[30]`` +0.248 ns, ``scan_in[5]`` +0.117 ns in shift (run 023). Release 1.2 is unchanged and keeps its
       +0.099 ns.
   * - RV-17
     - In release 1.2, 52 sampled row positions lie up to 168.3 um from a free NAND2, MUX2, a21o and flip-flop, since
       cluster ``x08_y04`` gave its own to the metal-only change.
     - minor
     - The grade places the clusters and revision spares with the 1.1 script before its clock tree, so the tree,
       repairs and routing see them, and no spare is used yet.
     - own check ``check-spares`` on the grade's final DEF: 92 clusters, 736 free spares, every row position within
       144.5 um of a free cell of each kind, revision byte 0x03 (run 022). Release 1.2 keeps its 168.3 um.
   * - P-1
     - The plan did not show that gates could reach 45.0 mW. 7.2 of the 8.2 mW to recover is the clock rate itself, the
       estimator is already stopped by its unit gates on most cycles, the compression units load on every cycle, and the
       first estimate counted the flops' data power as clock power.
     - serious
     - The specification names where the power is: the clock pins of flops that hold on most cycles, by unit, measured
       on the 1.3 grade before any gate was put in.
     - per-unit power of 1.3 (``scripts/power_units.py``, run 025): quiet flops of ``u_sweep_ctrl``, ``u_reg_if``,
       ``u_resid_gen`` and ``u_kernel_gen`` 9.2 mW; sign-off ``power_mw`` of 1.4 (run 026)
   * - P-2
     - The grade's synthesis bars the gate cell and keeps every register with its enable multiplexer, so nothing is gated,
       and the same script must still rebuild 1.3.
     - serious
     - The 1.4 synthesis has its own settings: the gate cell is allowed in the gated units, which keep their registers'
       names and number but not their enable multiplexers. Since the synthesis of the whole block takes no enable for a
       gate, each gated unit is synthesized alone and the block reads its netlist. The 1.3 synthesis keeps its settings.
     - gates by unit (222 on 1,598 bits, run 025); equivalence of the gated netlist with the RTL, and sign-off ``equiv``
       6 of 6 and ``rtl`` 7 of 7 (run 026); ``make release-1.3`` to ``498dbe5839e68358``
   * - P-3
     - A gate over hundreds of bits needs buffer levels behind it and is clocked about 0.5 ns before its flops at the
       slow corner, which synthesis does not see, and repair cannot take a gate out of the proved netlist.
     - serious
     - Gates of at most 8 bits, one leaf cluster, driven through one level of buffers; 0.4 ns of margin on each enable
       in synthesis; enable slack read after placement and after the tree.
     - own check ``check-clock-gates-133`` (every gate within 8 bits and one buffer level); enable slack +0.172 ns after
       placement and +1.049 ns after the tree (run 025); sign-off slack (run 026)
   * - P-4
     - Hundreds of gated branches balanced at the slow corner can make the fast corner's insertion the latest, and padding
       the ungated leaves spends skew and adds buffers, against 25 ps of insertion window.
     - serious
     - Gated branches at or under the ungated plateau at every corner, all three corners read after the tree.
     - own checks ``check-clock-tree`` and ``check-boundary`` with ``GRADE=133`` on the final layout: gated branches at or
       under the plateau; the final layout of run 026 was 67 and 40 ps over 1.2's at slow and typical (three
       arrangements of the gated trees in run 025 did no better), since the tree builder pads the ungated branches to balance the gates'. The post-route ECO resizes twelve
       core-clock buffers on the latest branches and gives the rotator's gate a clock buffer of its own: 1.902, 1.206 and
       0.822 ns, +1, +9 and 0 ps, skew 0.404 ns at slow (run 027). Closed.
   * - P-5
     - Synthesis reads 65,536 cycles from the start of the dump and ticks every clock with the core clock: that window
       holds reset and setup, and the lanes seem to run at 133 MHz.
     - serious
     - The dump comes from ``dr6_clock_stop``, not the sign-off's ``workload``, from its first sweep after setup, for
       three sweeps; it holds only the four gated units' ports, so the lane domains take no part.
     - bad case ``check-activity-bad`` (a run with no sweep and a run too short); each gate's open share on ``workload``
       and on the choosing run, and the power on both (run 026)
   * - RS-1
     - ``core_rst_n`` rises 3 ns before a core edge and both lane resets 5 ns after it, or all three together with a
       lane's read-side synchronizer one edge later than the core's. The core is out of reset at the second edge and
       accepts a held trigger at the third, while the lane's clear is still high, so both windows are lost.
     - serious
     - None in the design: a lane release that reaches the core after the core's own is a lane reset, and its clear
       closes the windows as the specification gives (Resets, the end of a lane's clear). The sweep still streams its
       2,048 words with ``TRACE_LOST`` or ``REF_LOST``. The specification now says so for a release of a lane with or
       after the core, so a host that wants a clean first sweep releases the lanes first or waits five core cycles.
     - reset-release bench cases 1 to 3 (a core release alone, split at either synchronizer); not covered for a common
       release
   * - RS-2
     - A trigger cycle that ends at the edge where the clear ends: the windows open in the trigger cycle, so "closes when
       the clear is seen" and "a trigger whose cycle ends before that edge" could disagree.
     - minor
     - A window is lost when the clear is high in a cycle after its trigger cycle, which is what the RTL does.
     - reset-release bench case 4 (trigger at the fifth edge after the lane release)
   * - RS-3
     - ``sweep_trig`` held high across a core release is taken as a rising edge at the first sample, although the pin is
       ignored in reset.
     - moderate
     - None: intended (S-5), the requirements ask that an access in the first cycle after a reset be served.
     - bench ``dr3_core_reset``; reset-release bench cases 1 to 3
   * - RS-4
     - A host that drops ``reg_req`` some cycles after ``reg_ack``, with a core reset in between, has its request served
       again after the release.
     - moderate
     - None in this release: the specification serves a request held across the release. A host resets its register
       master with the core.
     - not covered; listed
   * - RS-5
     - A core reset during a sweep's stream stops ``stream_valid`` without ``stream_last``, and the port flops clear at
       the reset's assertion, not at a clock edge.
     - moderate
     - None in this release: every sweep in flight is lost without output, so the stream's consumer is reset with the core.
     - bench ``dr3_core_reset`` (core reset in mid-traffic); the consumer's reset is not covered
   * - RS-6
     - "The core leaves reset on the second rising edge" had no case for a release near an edge.
     - minor
     - The third edge when the release lies near an edge, as for the lanes.
     - reset-release bench case 3 (the core's synchronizer one edge late)
   * - RS-7
     - Leaving test mode with the reset pins high leaves scan-loaded pointers and counts while one synchronizer's output
       is 0 and another's 1.
     - minor
     - None in this release: ``test_mode`` changes only with the clocks stopped, and the chip resets the block after a
       test.
     - not covered; listed

The grade's review did not reach the pass-through's middle stage across the block at 7.5 ns, the clock-gate enable paths,
the growth of the cell count at 7.5 ns, the register read-back after synthesis at 7.5 ns, or the fast corner's SRAM views
(characterized at -55 C) against the standard cells' (-40 C). The grade's trial layout records the first four by class of
failing endpoint.
