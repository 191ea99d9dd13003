Mutants
=======

The sign-off's mutant check draws 30 mutants over all modules (26 must be caught) and 20 more in control logic (14 must
be caught). All runs below used the default draw at the commit named.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules
     - control logic
     - verdict
   * - first
     - 432ff97
     - 24 of 30 (1 proved equivalent)
     - 14 of 20
     - FAIL
   * - after the bench changes
     - 291e2da
     - 27 of 30
     - 14 of 20
     - PASS
   * - after the deadline and test-mode checks
     - bebb577
     - 29 of 30 (1 proved equivalent)
     - 17 of 20 (1 proved equivalent)
     - PASS

The first run's survivors among all modules and what answered them:

- ``u_phase_track.unwrapped[22]`` inverted. With a gain that is a multiple of 4 and deskew coefficients that sum to 64,
  bits above 21 of the unwrapped phase never reach the estimate, because the product is kept modulo 2\ :sup:`24`. One sweep
  of ``dr2_indices`` now runs with gain 0x123 and coefficients -5, 16, 42, 25. Caught.
- ``scan_clk`` stuck at 1 on lane A's clock multiplexer. No run used test mode. ``passthrough`` now ends in test mode, where
  the pass-through bus must move on the second ``scan_clk`` edge after the reset pin rises and both lanes must count
  samples. Caught.
- ``cap_ref_index`` bit 26 set at the trigger. A window that takes no sample kept that value. The specification now says
  such a window latches index 0, and ``dr6_clock_stop`` stops lane B before its fourth trigger and checks it. Caught.

At bf50b9d the unchanged bench drew the same survivors, at 27 of 30 and 14 of 20. The third run answered them as
follows.

- ``ref_span[12]`` inverted. The mutant inverts the flop's output, and the flop's hold path writes that output back, so
  the bit toggles in every cycle after the trigger. The deadline compare then sees 289 in even cycles and 4,385 in odd
  ones (counted from the trigger cycle), so the reference deadline moves by one cycle, and only when its first late
  cycle is odd. At a delay of 0 that cycle is 698, and the slow-lane case misses it by about 130 cycles anyway, which is
  why that sweep still showed ``REF_LOST``. ``lane_loss`` now adds two sweeps with ``REF_DELAY`` = 1 (first late cycle
  701). Lane B's edges are placed in the middle of core periods, so the cycle in which a sample is popped is known, and
  the last sample of the window arrives in cycle 700 (the window must fill) or in cycle 701 (it must be lost). Caught.
- The gap counters. The draw held ``trace_gap`` starting at 2 or 3 instead of 0 or 1, and ``ref_gap`` with bit 2 stuck
  at 1 while the window is open. The first of the new ``lane_loss`` sweeps has gaps of exactly seven empty cycles. Lane
  A's starts in the trigger cycle, lane B's just after a sample popped in the trigger cycle, and each lane has one more
  inside its window. No window may be lost. Both caught.
- The lane A receiver's reset bypass in test mode. ``passthrough`` now holds the lane pins at one value in test mode and
  raises ``sweep_trig`` for the first ``scan_clk`` edge after the reset pins rise, so the trace window opens before
  sample 0. The first trace word must hold four samples of that value. Without the bypass, samples 0 and 1 are the
  receiver's reset value. Lane B stays in reset until its clear has closed the reference window, because one sample a
  cycle overruns the Hilbert queue (its assertion fires). Caught.
- The deadline counter saturating at 65,535 samples. ``dr6_clock_stop`` adds a fifth sweep with ``REF_DELAY`` = 65,535
  and lane B reset with its clock stopped, so the window waits for sample 0 and only the deadline (158,967 cycles) can
  close it. ``STATUS`` must show the window open 20 cycles before the deadline and closed 10 cycles after it, and the
  sweep must stream with ``REF_LOST`` and index 0. The run grew from 36,739 to 204,017 cycles. A stopped lane source now
  waits for its restart instead of polling every nanosecond, which keeps the run under one second. Caught.

The bench's sign-off time went from 2.4 s to 3.2 s for all twelve runs, against 5 s in the design's description. The
``workload`` log is unchanged. Line coverage stayed at 99.5%, and branch coverage rose from 99.0% to 99.2%, as the long
sweep also saturates the kernel latency count.

Survivors that remain, none of which an output can show:

- ``scan_en`` inverted at the MAC array's clock gate. The gate is then always open. Every register behind it has its own
  enable or shifts in zeros while idle, so only power changes.
- ``acc_valid`` stuck at 1 in the MAC array's busy term. The term feeds only the unconnected ``busy`` output and the
  same gate's enable, so this is the always-open gate again.
- ``~stop`` stuck at 1 in ``phase_track``'s final write. It differs only when an abort meets the cycle that issues word
  255. An abort comes only while the reference window is open, and word 255 needs the window's last sample, after which
  the window is closed. The case cannot be reached.
- The Hilbert output enable stuck at 1. ``an_q`` then changes in cycles without ``an_valid``, but it takes the right
  value in the cycle that sets ``an_valid``, and the CORDIC uses it only with that bit.

The sign-off's proof did not settle these four, so they stay survivors. Two weaknesses remain open. The placed-edge
checks rely on the FIFO's crossing latency (two synchronizer flops, then the pop register), which the specification
gives only as structure. Lane B's receiver bypass in test mode is not checked, because its samples reach no readable
SRAM.
