Release 1.5: reset synchronizer repair of both grades
=====================================================

Releases 1.0 to 1.4 synchronized the release of one reset twice in one clock domain: ``core_rst_n`` in
``u_core_rst_sync`` and, through the AND with the lane reset, in each lane's read-side synchronizer on ``core_clk``,
and each lane reset in the receiver's synchronizer and the write side's on the lane clock. Two synchronizers can take
one release at different edges (a metastable first stage, or a skewed wire), and a zero-delay simulation never shows
it. This run records the repair in the RTL, the change of both released layouts by a script on their final
databases, and the sign-off of both.

Cause
-----

The reset-release bench (``tests/reset_release_tb.sv``, commit 8c592fa) holds one synchronizer's input at its value
from before a release until 0.6 ns after it, past a clock edge. On the 1.4 sources (``make reset-release-bad``) its
cases 1, 2, 4 and 5 fail at both grades, and case 3 (the core's own synchronizer late) passes:

.. code-block:: text

   case 1 ...: LAST_SWEEP read 0x80210000 (sweep 0, TRACE_LOST, kernel slot 1, valid 1), expected 0x80200000
   case 2 ...: LAST_SWEEP read 0x80120000 (sweep 0, REF_LOST FALLBACK, kernel slot 0, valid 1), expected 0x80200000
   case 4 ...: trace sample 0 read 0x000, expected lane A ADC sample 18811 (0xf71) or 18812 (0xf96)
   case 5 ...: 256 of 256 estimate words differ from the estimate of lane B ADC samples 25564 on (or 25565 on)

In cases 1 and 2 the lane's clear synchronizer, released with the core, samples the read-side reset one edge later and
gives a one-cycle clear after the trigger was accepted, which closes the new window as lost. In case 4 the write side
arms one lane edge before the receiver leaves reset and writes the sample register's reset value as sample 0; the
samples after it are the ADC's. The bench's runs take 1.4 to 2.3 s.

Fix
---

- RTL (commit 7867d23): each lane's receiver takes the write side's synchronized reset and its own synchronizer goes,
  and the read-side synchronizers take the lane reset alone, since the core reset clears the FIFO read side itself.
  A zero-delay simulation cannot tell the two: the locked bench passes unchanged. ``eco/r1_5/rtl.patch`` derives the
  1.4 sources, from which 1.2, 1.1 and 1.0 are derived as before.
- Layout: ``eco/r1_5/reset.tcl`` on each released final database, checked first against its release checksum (1.2:
  ``00f559100bdb4415...``, the grade's 1.4: ``a65e0125eeef315a...``). It moves the read-side synchronizers' reset pins and
  their test-mode mux input to the lane reset net, wires each receiver's test-mode mux as the write side's, runs the
  scan chain on past the receiver's flops, removes them and the buffers that fed only them, places fill in the freed
  sites, and routes the touched nets again. The changes made by name are found by function (the mux after each
  synchronizer, its select traced to ``test_mode`` through buffers and inverter pairs), and the script stops on any
  other structure.

Three rounds were needed on the 1.2 layout, whose database is read from DEF and so holds neither routing layers nor
supply connection rules:

.. list-table::
   :header-rows: 1

   * - round
     - failure
     - mend
   * - first
     - the test-mode select of the lane A receiver's mux came through an inverter pair, which the trace stopped at
     - the trace follows inverter pairs
   * - second
     - sign-off routing: ``clknet_2_1_0__00361_`` (rotator's gated clock tree) on TopMetal1, moved by the router
     - routing layers Metal2 to Metal5 set before the global route and given to the detailed route
   * - third
     - sign-off grid: 160 supply pins of the new fill on no net
     - VDD and VSS connection rules given before ``global_connect``

The grade's database kept both, and its final DEF was the same in all three rounds (``97769d8534a7e19f...``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``pnc`` 1.5 on 1.2
     - ``pnc133`` 1.5 on 1.4
   * - cells removed
     - 6: four flip-flops, ``load_slew10970``, ``load_slew5833``
     - 8: four flip-flops, ``rebuffer8213``, ``rebuffer8216``, ``rebuffer8217``, ``rebuffer8218``
   * - nets routed again (sign-off ``frozen``)
     - 31, 19 of them with changed pins
     - 27, 19 of them with changed pins
   * - router violations, antenna repairs
     - 0, 0
     - 0, 0
   * - final DEF SHA-256
     - ``569a66a1f60d3a0f...``
     - ``97769d8534a7e19f...``
   * - chains (scan-shift check)
     - 139, 139, 959, 960, 959, 960, 960, 958
     - 139, 139, 959, 959, 960, 959, 959, 960

``make release-1.5`` checks both final DEFs against these checksums after rebuilding 1.0 to 1.4 to theirs; in the
working checkout it rebuilt 1.3 (``498dbe5839e68358...``) in 3 min 14 s with the others up to date, and its check of
``pnc`` failed as it must when given another checksum. The 1.4 layout, rebuilt to its checksum, gave 141, 141, 959, 959, 960, 959, 959, 960 in the same check.

Sign-off
--------

The first whole run of the grade (31 of 32 checks passed) had four planted faults in error: the deadline-rate fault
no longer came off the changed comment, the clock-gate check took 1.4's list of ungated registers with the removed
flops in it, and ``make check-gray`` had run its bad case first since commit 88e9c0a, which printed the fault's
message without the fault (commit afcd8c9). The first whole run of ``pnc`` failed grid alone (the fill's supply
pins, above); its other 31 checks passed, faults 7 of 7.

Whole runs with ``--record``, SIGNOFF lines and main items:

.. code-block:: text

   signoff run signoff/pnc133.toml --record --out build/signoff/pnc133     (commit b12e8a1, 12:03 to 12:42 UTC)
   PASS  frozen       6 of 6 items passed; placement: frozen.except allows 8 changes
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed; 444 of 19877 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed; 29 of 30 and 16 of 20 caught
   PASS  faults       13 of 13 items passed, 1025 s
   figures: power_mw=43.829 setup_slack_ns=0.38346 hold_slack_ns=0.095852 cells_removed=8 nets_rerouted=27
   SIGNOFF PASS pnc133: 32 passed; not applicable: levels, record

   signoff run signoff/pnc.toml --record --out build/signoff/pnc           (commit e0de734, layout of b12e8a1, 12:43 to 13:15 UTC)
   PASS  grid         7 of 7 items passed
   PASS  frozen       6 of 6 items passed; placement 0 changes beyond frozen.except
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed; 443 of 19877 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed; 29 of 30 and 16 of 20 caught
   PASS  faults       7 of 7 items passed, 753 s
   figures: power_mw=44.978 setup_slack_ns=0.92549 hold_slack_ns=0.087191 cells_removed=6 nets_rerouted=31
   SIGNOFF PASS pnc: 32 passed; not applicable: levels, record

Own checks
----------

``make -j3 checks`` and ``make -j3 checks GRADE=133`` passed, each check after its bad case:

.. code-block:: text

   pnc:    reset-release: case 1 to 5 pass; reset-release-bad: the split releases failed on the 1.4 sources
   pnc:    boundary slow: the model matches the released side within 0.025 ns at slow; insertion PASS: 1.901 ns, released 1.901 ns
   pnc:    boundary fast: the model matches the released side within 0.025 ns at fast; insertion PASS: 0.826 ns, released 0.822 ns
   pnc:    SKEW 0.172 / 0.099 / 0.089 ns; SPREAD lane_a 0.019 / 0.018 / 0.011, lane_b 0.024 / 0.021 / 0.013 ns
   pnc:    check spares: 95 clusters, 7 spares used and 753 free, revision 0x03; check-grade-115: the 1.4 sources at 115 MHz synthesize to the 1.2 netlist
   pnc133: clock tree: core_clk skew 0.404 / 0.265 / 0.197 ns, insertion 1.902 / 1.206 / 0.822 ns
   pnc133: ungated list: 1071 registers, 0 not found in the layout; CLOCK GATES PASS
   pnc133: check-read-bits-133: 160 read bits of 3 SRAMs at their registers with +0.1 ns or more

The port models of each grade against the released ones, largest difference at slow / typical / fast: ``pnc`` against
1.2 2.9 / 1.6 / 0.9 ps (``make check-boundary``), ``pnc133`` against 1.4 9.1 / 5.4 / 3.0 ps at ``scan_out[1]`` setup
(``make check-boundary GRADE=133 RELEASED_VIEWS=views/release-1.4
RELEASED_INSERTION=views/release-1.4/clock_insertion.txt``, run once by hand). Both routed netlists were proved equal
to the RTL by the equivalence checker (``make equiv-routed``, both grades, about a minute each), and the early
sign-off of the grade's final DEF passed sdc, constrained and exceptions in 69 s.

CI
--

CI now runs the early sign-off of both grades on their final DEFs and proves both routed netlists equal to the RTL.
Its first run on a clean clone of commit b12e8a1, with an empty home folder and both whole sign-offs and a partial one
sharing the machine (load average up to 47), was stopped in its third step: the equivalence checker was still searching
the routed ``pnc`` netlist after 1,800 s of its 3,600, while the grade's had been proved in about a minute. The same
inputs, copied from that clone's folder, were proved by hand in 20, 59 and 62 s (the last with an empty home folder).
``tools/equiv.sh`` now gives a search 1,200 s and starts it once more if it ends with no answer (commit 1758d3d). The
second run, on a clean clone of 1758d3d beside the whole sign-off of ``pnc``, passed its four steps in 839 s; both
equivalences were proved within a minute, and the early sign-offs passed sdc, constrained and exceptions. A third, on a
clean clone of 1ee7686 with the machine otherwise idle, passed in 805 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``pnc`` 1.2
     - ``pnc`` 1.5
     - ``pnc133`` 1.4
     - ``pnc133`` 1.5
   * - setup, slow
     - +0.925 ns
     - +0.925 ns
     - +0.383 ns
     - +0.383 ns
   * - hold, fast, worst of both modes
     - +0.099 ns (shift)
     - +0.087 ns (both modes)
     - +0.0986 ns (shift)
     - +0.0959 ns (shift)
   * - core clock insertion, fast
     - 0.822 ns
     - 0.826 ns
     - 0.822 ns
     - 0.822 ns
   * - workload power, typical
     - 45.0 mW
     - 44.98 mW
     - 43.84 mW
     - 43.83 mW

Listed, not repaired
--------------------

- ``pnc``: hold at the fast corner of ``u_reg_if.reg_rdata[1]`` to the scan input of ``u_rotator.residual_head`` is
  +0.087 ns in both modes, 13 ps under the flow's margin of 0.1 ns (the sign-off's bar is 0). The capture clock comes
  through the rotator's gated tree, one of whose nets the router moved (the net of the second round above).
- ``pnc133``: shift-mode hold at the fast corner of ``u_fifo_b.wr_gray[3]`` to its synchronizer is +0.0959 ns, 4 ps under
  the margin (1.4's worst end was +0.0986 ns).

The mutants of 1.5's draw leave the same five survivors at both grades, listed and not answered, since the bench is
locked: 21 (the scan enable of ``u_cordic``'s clock gate inverted at ``u_mac_array``'s gate), 90 (``~stop`` stuck at 1 in
``u_phase_track.final_write``), 93 (``acc_valid`` stuck at 1 in ``u_mac_array.pipeline_busy``), 102 (the condition of
``u_hilbert.an_q`` stuck at 1) and 111 (``u_kernel_gen.read_wait`` never reset); 6, 98 and 110 were proved equivalent.

The masks of ``pnc`` 1.5 against 1.2, compared by hand with ``scripts/mask_diff.py``: Activ, Cont, GatPoly, NWell and
pSD differ among the base masks (the removed cells and the fill in their sites), and Metal1 to Metal5 with their vias.

Not run: the release run from a clean checkout, the kit's extra DRC rules on the 1.5 layouts, glitch and shift power,
density rules and DRC inside the SRAMs.
