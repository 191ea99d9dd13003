First whole sign-off
====================

The layout was rebuilt from an empty build folder on a clean checkout of commit 85cc419, with ``make signoff`` at eight
threads. Synthesis to GDS, the hand-off views and the picture took 2 minutes 17 seconds, and the whole sign-off run took
16 minutes. That run gave SIGNOFF FAIL only because ``runs/signoff.csv`` did not exist yet, and the checkout sat
where the locked limits could not be compared. The same layout was then signed off from a checkout beside the locked
limits with ``signoff run signoff/pnc.toml --record``, which wrote ``runs/signoff.csv``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 26 s
    PASS  slack        42 of 42 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 176 s
    PASS  power        5 of 5 items passed, 463 s
    PASS  routing      6 of 6 items passed, 633 s
    PASS  ir           2 of 2 items passed, 710 s
    PASS  lvs          14 of 14 items passed, 891 s
    PASS  drc          3 of 3 items passed, 915 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pnc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

After the bench answered five mutant survivors (``runs/003-mutants.rst``), ``make signoff`` ran again at commit 461161f
on a checkout in another folder. It rebuilt the layout, since the stage checksums then still held the input paths, and
gave the same figures::

    PASS  mutants      2 of 2 items passed, 185 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release run (``signoff run signoff/pnc.toml --release``) on the same layout at commit 0dc3ff5 also gave SIGNOFF PASS
(30 passed; frozen, rebuilt, levels and faults not applicable).

Of the 34 checks of the recorded run, 29 passed and five had nothing to judge (no frozen netlist, no committed views to compare, no hardened
block, no planted faults, and no earlier record). The kit's extra DRC rules were left out (``[decks] extra_rules =
false``), as the sign-off allows above 10,000 cells and as its release runs do for a block of this size. They ran on one
core each for over three hours on the previous layout without an end, and are not judged on this one.

Timing
------

Worst slacks, both modes at every corner, from the run's slack check:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - recovery
     - removal
   * - func
     - slow
     - +0.926 ns (``u_resid_ram`` read data)
     - +0.131 ns
     - +1.664 ns
     - +0.749 ns
   * - func
     - typical
     - +1.114 ns (lane B capture)
     - +0.107 ns
     - +4.267 ns
     - +0.431 ns
   * - func
     - fast
     - +1.146 ns (lane B capture)
     - +0.040 ns (trace RAM data input)
     - +5.772 ns
     - +0.264 ns
   * - shift
     - slow
     - +13.344 ns
     - +0.131 ns
     - +11.798 ns
     - +0.205 ns
   * - shift
     - fast
     - +16.607 ns
     - +0.040 ns
     - +16.023 ns
     - +0.061 ns

::

    slack setup/func/slow_1p08V_125C | 0.92554 ns (at least 0), u_resid_ram.u_sram/A_DOUT[0] to u_resid_ram.rdata[0]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C | 0.039508 ns (at least 0), u_trace_buf.write_data[46]$_DFFE_PP0P_/Q to u_trace_ram1.u_sram/A_DIN[46]
    clocks port_skew/func/slow_1p08V_125C/lane_a_clk | 0.29832 ns (at most 0.6), ...; 0 of 13 port registers over
    clocks port_skew/shift/slow_1p08V_125C/scan_clk | 0.36286 ns (at most 1.2), ...; 0 of 3307 port registers over

The fast-corner hold margin into the trace RAMs (40 ps) is the smallest figure of the run. The flow repaired hold with a
margin of 0.1 ns at both corners, and 40 ps of it remained after routing.

Layout, supply and power
------------------------

::

    routing opens | 0 of 51422 signal nets open
    antenna nets | 0 nets break an antenna rule
    ir drop/VDD | 0.097083 % (at most 3), 1.16 mV at clkbuf_6_3__f_core_clk_tree (95.111, 751.942)
    ir drop/VSS | 0.09125 % (at most 3), 1.09 mV at output4801 (2357.72, 748.652)
    drc deck | ran 590 KLayout rules; markers in .../signoff/pnc/drc
    lvs top/pnc | compared 331168 instances, 51424 nets and 300 ports
    power total | 44.3 mW on the run test=workload, mode func, corner typ_1p20V_25C

The drop is computed with supply sources at the TopMetal2 crossings that the integration notes assume (a 151.2 um pitch for
each net), generated from the routed DEF by ``scripts/power_sources.py``. A chip whose grid joins the block more sparsely
will see more drop.

Own checks
----------

``make signoff`` ran every own check after its bad case, on the same layout. Each bad case failed as it must.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - ``core_clk`` skew at slow, 5,663 sinks with the 8 SRAM clock pins
     - 0.171 ns
     - 0.6 ns
   * - ``core_clk`` insertion at slow
     - 1.900 ns
     - 2.7 ns
   * - lane spread, every capture bit inside its window, slow (lane A, lane B)
     - 0.019, 0.025 ns
     - 0.35 ns
   * - lane spread, fast (lane A, lane B)
     - 0.011, 0.013 ns
     - 0.35 ns
   * - starting utilization
     - 52.4% (cells 0.754 mm\ :sup:`2`, SRAMs 0.667 mm\ :sup:`2`, core 2.711 mm\ :sup:`2`)
     - 52% within 2 points
   * - outline
     - die 2,388.96 x 1,194.48 um, 2.000:1
     - 2:1
   * - scan shift, routed netlist
     - 8 chains (141, 141, 942 or 943 flops) return the pattern
     - every chain
   * - four-state run after reset, RTL and synthesis netlist
     - no control output unknown, 2,048 stream words
     - none unknown

RTL freeze
----------

No report, review finding or failing test of these runs asked for an RTL change, so the RTL is frozen as it stands since
commit bf20878. The frozen netlist has 41,367 logic cells (43,068 with buffers and ties). At the 52% starting utilization
it needs a core of 2,328.48 x 1,164.24 um (2.711 mm\ :sup:`2`) and a die of 2,388.96 x 1,194.48 um
(2.854 mm\ :sup:`2`). From here on an RTL change needs a reason from a report, a review or a failing test, named in its
commit.

What was not run
----------------

Notes of the runs that mark what a check did not prove:

- The RTL-to-layout comparison (``rtl``) rests on 20,000 random cycles for 447 of 19,586 compare points
  (``u_hilbert.an_q`` and others), not on a full proof.
- The reset crossing in shift mode (``other/core_rst_n``) is listed with its reason and not verified, and shift mode
  is not searched for crossings.
- Equivalence and gate-level runs compare with ``scan_en`` at 0 and leave the scan outputs out. The chains are
  flushed by the own scan shift check instead.
- Power comes from a run without cell delays, so glitch power is left out.

- The kit's extra DRC rules (see above).
- The sign-off compared no committed hand-off views with rebuilt ones (``[[rebuilt]]`` lists none), and no fault was
  planted in a copy of the project (``[[fault]]`` lists none).
