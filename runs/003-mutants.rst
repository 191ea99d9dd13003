Mutants
=======

The sign-off's mutant check draws 30 mutants over all modules (26 must be caught) and 20 more in control logic (14 must
be caught). Both runs below used the default draw at the commit named.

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

The first run's survivors among all modules and what answered them:

- ``u_phase_track.unwrapped[22]`` inverted. With a gain that is a multiple of 4 and deskew coefficients that sum to 64,
  bits above 21 of the unwrapped phase never reach the estimate, because the product is kept modulo 2\ :sup:`24`. One sweep
  of ``dr2_indices`` now runs with gain 0x123 and coefficients -5, 16, 42, 25. Caught.
- ``scan_clk`` stuck at 1 on lane A's clock multiplexer. No run used test mode. ``passthrough`` now ends in test mode, where
  the pass-through bus must move on the second ``scan_clk`` edge after the reset pin rises and both lanes must count
  samples. Caught.
- ``cap_ref_index`` bit 26 set at the trigger. A window that takes no sample kept that value. The specification now says
  such a window latches index 0, and ``dr6_clock_stop`` stops lane B before its fourth trigger and checks it. Caught.

Survivors that remain, each a weakness of the bench:

- ``scan_en`` inverted at a clock gate's test input. The gate is then always open, which changes only power, since every
  gated register also has its own enable. No output can show it.
- The deadline counter saturating at 65,535 samples instead of 131,071. Only a delay of over 64,000 samples reaches it, a
  run of about 160,000 cycles.
- ``ref_span`` bit 12 inverted, which moves the reference deadline from 289 to 4,385 samples. The slow-lane case of
  ``lane_loss`` should show it, but with the mutant that sweep is still reported with ``REF_LOST``. Not yet understood.
- In control logic: an early final write after an abort in ``phase_track`` (the estimate after a lost reference is not
  specified), the gap counters' start values (a gap of 6 or 7 cycles right at a trigger), the MAC array's busy term, the
  lane A receiver's reset bypass in test mode, and a Hilbert output enable stuck at 1.
