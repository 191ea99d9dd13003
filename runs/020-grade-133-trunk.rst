Grade pnc133: routed insertion delay and a shorter trunk
========================================================

Run 019 met timing after the tree, but its insertion delay could only be judged on placement estimates, which read
1.2's own tree 0.28 to 0.38 ns away from its routed figures. This run routes the grade (``make route-133``, which the
flow takes to detailed routing in seconds) and extracts it at each corner as the release views are extracted, so that
``make check-clock-tree-133`` times the grade's routed tree the way the 1.2 figures were made.

Cause
-----

Routed and extracted, the layout of run 019 clocks its latest register 78, 50 and 30 ps later than 1.2 at the slow,
typical and fast corners. The tree builder made a deeper tree under the trunk (the gated tree of ``u_rotator`` has one
level more than in 1.2), and the differences fall with the corner as a cell's delay does. A buffer of the trunk takes
about that much at each corner (0.135 ns at the slow corner on estimates, for the middle one).

Fix
---

``flow/pnc133/cts.tcl`` builds the 1.2 trunk with the shared hook and then takes out its middle buffer, so the first
``sg13g2_buf_16`` drives both halves of the trunk. Nothing else changed, and the tree builder's settings are those of
1.2. Commit 3eb7bba.

.. list-table::
   :header-rows: 1

   * - figure
     - run 019 (58ca080)
     - run 020 (3eb7bba)
   * - core clock insertion, routed, slow / typical / fast
     - 1.979 / 1.247 / 0.852 ns
     - 1.908 / 1.208 / 0.813 ns
   * - against 1.2 (1.901 / 1.197 / 0.822 ns)
     - +78 / +50 / +30 ps
     - +7 / +11 / -9 ps
   * - skew with SRAM pins, routed, slow / typical / fast
     - 0.461 / 0.273 / 0.194 ns
     - 0.473 / 0.287 / 0.191 ns
   * - insertion on estimates against 1.2 on estimates
     - +72 / +6 / -35 ps
     - +20 / -13 / -39 ps
   * - setup WNS / TNS after the tree, slow
     - +0.221 / 0 ns
     - +0.255 / 0 ns (``u_out_q_ram.rdata[31]``)
   * - hold after the tree, slow / fast
     - +0.266 / +0.062 ns
     - +0.266 / +0.062 ns (fast: ``pt_out_data[71]``)
   * - ``u_resid_ram`` reads after the tree
     - +0.492 to +0.550 ns
     - +0.492 to +0.550 ns
   * - ``u_out_i_ram`` reads after the tree
     - +0.402 to +0.541 ns
     - +0.391 to +0.541 ns
   * - ``u_out_q_ram`` reads after the tree
     - +0.261 to +0.443 ns
     - +0.255 to +0.467 ns
   * - clock lead of ``u_resid_ram``, ``u_out_i_ram``, ``u_out_q_ram``, slow
     - +0.346, +0.353, +0.199 ns
     - +0.346, +0.345, +0.217 ns
   * - setup into those SRAMs, slow
     - +1.276, +1.835, +1.793 ns
     - +1.373, +1.531, +1.841 ns
   * - hold into those SRAMs, slow / fast
     - +0.273 / +0.101, +0.297 / +0.101, +0.300 / +0.101 ns
     - +0.273 / +0.101, +0.297 / +0.101, +0.316 / +0.109 ns
   * - global route overflow, final route
     - 2 tracks on 2 gcell edges
     - 23 tracks on 23 gcell edges
   * - after global route (the flow's own repair), setup / hold
     - +0.25 / +0.03 ns
     - +0.16 / +0.02 ns
   * - detailed routing
     - 0 violations
     - 0 violations
   * - standard cells after the tree, cell area
     - 52,202, 814,156 um\ :sup:`2`
     - 51,982, 814,633 um\ :sup:`2`

The placement is that of run 019, so the figures after placement are the same (WNS -1.945 ns, TNS -120.0 ns, ideal
clocks, before repair; read bits +0.191 to +0.232 ns). Every read bit at placement and after the tree is in
``runs/020-grade-133-read-bits.txt``.

The check's lines at commit 3eb7bba::

    insertion PASS: 1.908 ns, routed 1.2 1.901 ns, difference 0.007 ns, tolerance 0.025 ns
    insertion PASS: 1.208 ns, routed 1.2 1.197 ns, difference 0.011 ns, tolerance 0.025 ns
    insertion PASS: 0.813 ns, routed 1.2 0.822 ns, difference 0.009 ns, tolerance 0.025 ns

On placement estimates the same tree still reads 39 ps early at the fast corner against 1.2 on estimates, so that mode
(``G133_TREE_STAGE=4_cts``) is kept only as a quick look, and the routed figures decide.

Routed timing
-------------

``make routed-reports-133`` times the routed layout on its extracted parasitics at both corners, with no repair after
routing. Setup WNS is +0.254 ns (``u_out_q_ram.rdata[31]``), no endpoint fails, and the read bits keep their margins:

.. list-table::
   :header-rows: 1

   * - SRAM
     - read slack, slow
     - clock lead, slow
     - setup into inputs, slow
     - hold into inputs, slow / fast
   * - ``u_resid_ram``
     - +0.486 to +0.545 ns
     - +0.337 ns
     - +2.048 ns
     - +0.165 / +0.047 ns
   * - ``u_out_i_ram``
     - +0.368 to +0.548 ns
     - +0.335 ns
     - +1.764 ns
     - +0.222 / +0.063 ns
   * - ``u_out_q_ram``
     - +0.254 to +0.455 ns
     - +0.202 ns
     - +2.338 ns
     - +0.293 / +0.123 ns

Hold is met everywhere but with less than the flow's 0.1 ns at some SRAM inputs at the fast corner, the least
+0.020 ns at ``u_est_ram`` ``A_DIN[30]``; the 1.2 flow pads such ends in its post-route ECO, which the grade does not
run yet.

Build and CI
------------

At commit fc2c780 ``make release-1.2`` rebuilt 1.0, 1.1 and 1.2 from an empty build folder in 266 s, each final DEF
equal to its release checksum (1.2: ``00f559100bdb4415...``), so the grade's files leave the releases as they were.
CI on a clean clone at the same commit passed 13 steps in 1,076 s. The grade's three steps took, from a clean build
folder with eight threads: synthesis and the flow through global placement (``make place-133``) 24 s, the equivalence
of the placed netlist (``make equiv-place-133``) 6 s, and the early sign-off of ``3_place.def`` 29 s (SIGNOFF PARTIAL,
constrained, sdc and exceptions passed).

Open
----

- The routed layout is a measurement only: it has no post-route repair, fill or sign-off. Hold after routing is
  +0.020 ns at the least, under the flow's margin of 0.1 ns.
- The hold margin of the output port ``pt_out_data[71]`` is +0.062 ns after the tree at the fast corner, under the
  flow's 0.1 ns, as the 1.2 layout was before its post-route ECO.
- The final global route has 23 tracks over on 23 gcell edges, where run 019 had 2; detailed routing cleared them.
- The shift mode was not timed.
