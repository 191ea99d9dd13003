Grade pnc133 release 1.4: core clock insertion by ECO, and sign-off
===================================================================

The 1.4 layout of run 026 met its power goal, but its core clock insertion was 1.968, 1.237 and 0.837 ns at slow,
typical and fast against 1.2's 1.901, 1.197 and 0.822 ns, 67 and 40 ps over the 25 ps allowed at slow and typical. This
run brings it back by the post-route ECO, rebuilds the layout from committed files (commit 3a974cd), and signs it off.

Cause
-----

The insertion is the latest register's clock arrival (own check ``check-clock-tree``). On the run 026 layout, traced
from each late register to the clock pin at the slow corner on the routed parasitics:

- The mean arrival was 1.854 ns, and about 80 registers lay over 1.926 ns. They hang on branches that the tree builder
  had slowed to balance the gated branches: chains of drive-1 and drive-2 buffers (for example three ``sg13g2_buf_1`` in
  series above ``u_sweep_ctrl.trace_sample``) and drive-8 buffers with seven loads, each stage 0.15 to 0.2 ns.
- The rotator's clock gate of the RTL drives a balanced tree over most of the die, 0.58 ns deep from the gate at
  typical, whose leaves all lie within 20 ps of each other. Once the branches above were sized, its registers were the
  latest at every corner (1.905, 1.221 and 0.836 ns), and no size on their path brought them earlier: the gate's clock
  came from a drive-16 buffer whose net runs 580 um to four other branches.

Changes
-------

Both are in the ECO stage of the grade's settings (``flow/pnc133/r1_4.mk``), applied to the routed database before the
ECO's timing repair, so that the hold repair sees them:

- ``ECO_CELL_SIZES``: twelve core-clock buffers, chosen one at a time on the routed parasitics, each the one on the latest
  register's path whose new size brought the latest arrival down the most at slow: nine to a larger drive, and two
  branches beside the rotator's gate net to drive 2 and 8, which unloads that net. The trunk's head keeps its drive 8.
- ``ECO_CLOCK_TAPS`` (new in ``flow/eco.tcl``): the rotator gate's clock pin moves to a drive-2 buffer of its own beside
  its old driver, fed from the same net as that driver. The old and the feeding nets are routed again with the new one.
- The ECO script now legalizes the cells that the layout widens or adds before its repair, with every other cell held:
  widened in place, they had overlapped their neighbours, and the repair's own resized cells then found no row
  (``DPL-0004``). Cells that the layout narrows, as in 1.3, are placed as before, and ``make release-1.4`` rebuilt 1.0,
  1.1, 1.2 and 1.3 to their release checksums with the changed script.

Two buffer sizes for the tap were laid out to the end from the same routed database, drive 2 and drive 4. Both gave the
same insertion at slow and typical; drive 4 left the rotator's registers the latest at fast (0.828 ns), drive 2 did
not (0.822 ns), so drive 2 was kept. A trial with the trunk's head beside the clock mux, judged on placement estimates,
moved the three corners apart (slow 30 ps earlier, fast 8 ps later) and was not laid out.

Result
------

The grade's flow from the floorplan (``make gds-133``, 5 min 30 s at eight threads) gave the final DEF SHA-256
``a65e0125eeef315a...``, the same as the trial layout built from the routed database of run 026.
``make checks GRADE=133`` and ``make update-views GRADE=133`` on it (20 min 19 s) passed every own check after its bad case:

.. code-block:: text

   clock tree: core_clk skew 0.404 ns, insertion 1.902 ns, clock fanout 8          (slow)
   clock tree: core_clk skew 0.265 ns, insertion 1.206 ns, clock fanout 8          (typical)
   clock tree: core_clk skew 0.197 ns, insertion 0.822 ns, clock fanout 8          (fast)
   boundary slow: ... insertion PASS: 1.902 ns, released 1.901 ns, difference 0.001 ns, tolerance 0.025 ns
   boundary typ:  ... insertion PASS: 1.206 ns, released 1.197 ns, difference 0.009 ns, tolerance 0.025 ns
   boundary fast: ... insertion PASS: 0.822 ns, released 0.822 ns, difference 0.000 ns, tolerance 0.025 ns
   CLOCK GATES PASS
   check spares: 93 clusters, 0 spares used and 744 free, ..., revision 0x03
   PASS: 300 pins with 360 shapes against 300 pins of the reference, 0 differences
   SCAN SHIFT PASS; RESET STATE PASS (RTL and netlist); GRAY BENCH PASS: 12 runs

The earliest sink is ``u_out_i_ram``'s clock pin, on the early SRAM branch (1.499 ns at slow). The core clock tree has
180 leaf buffers of its own (``clkbuf_leaf_*_core_clk_tree``), against 392 in 1.2 and 365 in 1.3, with 189 single
buffers behind the gates of synthesis; all leaf cells of every tree together number 788 and the gates' 189, against 921
in 1.2 and 868 in 1.3.

The ECO's first round added 44 cells (43 hold buffers and the tap) and resized 58, and its timing after the round read
setup +0.376 ns at slow and hold +0.101 ns at fast, 0 ends under the 0.1 ns margin.

Sign-off
--------

``signoff run signoff/pnc133.toml --record`` on this layout:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 288 s
   PASS  clocks       16 of 16 items passed, 486 s
   PASS  frozen       4 of 4 items passed, 512 s
   PASS  power        5 of 5 items passed, 608 s
   PASS  lvs          14 of 14 items passed, 2056 s
   PASS  drc          3 of 3 items passed, 2089 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 2536 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pnc133: 32 passed; not applicable: levels, record

It ran 77 minutes (the release run, CI and the extra DRC rules shared the machine from its middle on). Setup is
+0.383 ns at the slow corner (run 026: +0.328 ns). Every other check passed as in run 026: ``equiv`` 6 of 6 and ``rtl``
7 of 7 on the gated netlist, gatesim 24 of 24, electrical 19 of 19, IR, antennas and routing.

One hold end lies under the flow's margin of 0.1 ns: ``reg_wdata[27]`` to ``u_reg_if.wdata_pin[27]`` in the shift mode
at the fast corner, +0.0986 ns (the sign-off's bar is 0, so the item passes). The ECO repaired hold to 0.1 ns on its own
extraction of the layout before it, in which this input path was the worst at +0.101 ns; the sign-off's extraction of the
final layout reads it 1.4 ps shorter. It is listed here and in the README, and was not repaired, since the release run
had started on this layout. The worst hold of the functional mode is +0.100 ns at fast (``u_lane_a_rx.sample[6]``).

Power
-----

The workload power at the typical corner is 43.84 mW (run 026: 43.75 mW), against the goal of 45.0 mW. Against 1.3
(``scripts/power_split.py``, the two sign-offs' instance tables):

.. code-block:: text

   group                    reference mW    new mW   ratio
   SRAMs                            8.81      8.81   1.000
   clock gates                      0.03      0.62  20.758
   clock tree buffers               9.96      7.99   0.802
   flip-flops and latches          24.35     16.68   0.685
   other logic                     10.04      9.74   0.970
   spare cells                      0.00      0.00   1.011
   total                           53.20     43.84   0.824

By unit (``scripts/power_units.py``, flops' internal power, 1.3 then 1.4): ``u_sweep_ctrl`` 5.73 to 0.94 mW with 135
gates (0.38 mW), ``u_reg_if`` 2.50 to 0.77 mW with 49 gates (0.12 mW), ``u_resid_gen`` 0.97 to 0.09 mW with 25 gates
(0.06 mW), ``u_kernel_gen`` 0.52 to 0.04 mW with 13 gates (0.03 mW); the other units within 0.02 mW. 5,042 of 6,038
flip-flops have a clock gate on their clock path (83.5%).

Each gate's open share (``scripts/gate_open_share.py`` on the activity annotation of each power run): on ``workload``
the 222 gates of synthesis are open on 10.2% of the core clock's edges on the mean, and 17 on more than half.

The choosing run (``signoff run signoff/pnc133_choosing_run.toml --only power``, ``dr6_clock_stop`` from 2,617.7 to
252,615.2 ns, the window whose switching chose the gates) reads 46.97 mW on this layout and 56.33 mW on the 1.3 layout
(``-D layout=`` the 1.3 build); its gates are open on 10.1% of the edges on the mean, 17 on more than half. That run
keeps the estimator and the compression busier than ``workload``; the goal is the sign-off's workload figure. Glitch
power is not estimated (the sign-off's note).

Port timing against the released models
---------------------------------------

``make check-boundary GRADE=133`` times the grade's routed netlist against the 1.2 models, and the same target with
``RELEASED_VIEWS=views/release-1.3`` against the 1.3 grade's models. The largest port-slack difference of each interface,
in ps at slow, typical and fast (every port timed by both models; the grade's own budgets are met in the sign-off's
``slack``):

.. code-block:: text

   interface         against 1.2         against 1.3
   lane_a_fall        29   14    9        28   11    7
   lane_a_rise        29   14    9        28   12    8
   lane_b_fall        26   12    8        25   11    7
   lane_b_rise        28   13    8        25   11    7
   pass_in           109   64   46       442  260  171
   pass_out          323  170   91       275  164  103
   register_in       333  148   71       412  256  180
   register_out      261  147   87       424  242  133
   scan_in_core       90   50   26       442  251  155
   scan_in_lane_a     50   24   13         6    3    1
   scan_in_lane_b    234  123   63       181   99   54
   scan_out_core     313  182  108       627  368  214
   scan_out_lane_a   124   70   37       136   96   76
   scan_out_lane_b    57   30   10        38   23   23
   stream_out        143   78   44       177   97   54
   stream_ready       70   78   48        83   46   25
   sweep_trig         90   39    5       101   58   34

The lane interfaces stay within 29 ps of both. The others move by up to 627 ps, since the layout, its repairs and its
port buffers are new; the chip must time the grade with the 1.4 models.

Not run
-------

- The kit's extra DRC rules ran alone on a copy of this layout and passed (``runs/014-extra-drc.rst``); density and DRC
  inside the SRAMs were not run.
- This layout was not yet rebuilt from a clean clone; that is the release run.
