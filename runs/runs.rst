Runs
====

One line for each run that reached a stage worth recording. Slacks are at the slow corner with OCV and uncertainty, hold
at the worse of slow and fast. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - record
   * - synthesis, ``LANES`` 4, 5, 6
     - 8fe6330
     - synthesis
     - -1.04 ns (ideal)
     - -88.6 ns
     - not judged
     - n/a
     - n/a
     - 0.64 mm\ :sup:`2`
     - First synthesis and the lane count
   * - first placement
     - before 195ad6b
     - global placement
     - -2.23 ns (lane scan input), core -0.08 ns
     - -3.66 ns
     - -0.58 ns (before the tree)
     - 0 (scratch global route)
     - not run
     - 0.75 mm\ :sup:`2`
     - First placement
   * - first routed layout
     - bf20878 (RTL), 86f4ab3 (flow)
     - GDS, sign-off run unfinished
     - not read (+1.66 ns was recovery)
     - not read
     - not read (+0.26 ns was removal)
     - not recorded
     - not judged (run unfinished)
     - not recorded
     - First routed layout and the first whole sign-off run
   * - first whole sign-off
     - 85cc419 (RTL of bf20878)
     - SIGNOFF PASS
     - +0.926 ns
     - 0 ns
     - +0.040 ns (fast)
     - 2 tracks on 2 gcell edges
     - 0
     - 0.805 mm\ :sup:`2`
     - First whole sign-off
   * - whole sign-off with the stronger bench
     - 461161f (RTL of bf20878)
     - SIGNOFF PASS, record within 2%
     - +0.926 ns
     - 0 ns
     - +0.040 ns (fast)
     - 2 tracks on 2 gcell edges
     - 0
     - 0.805 mm\ :sup:`2`
     - First whole sign-off
   * - hand-off views and their checks
     - 384c4da (layout unchanged)
     - views, SDC and model checks
     - +0.93 ns (own read of the hand-off SDC)
     - not read
     - +0.04 ns (fast, own read)
     - unchanged
     - not run
     - unchanged
     - Hand-off views and their checks
   * - planted faults
     - 3c63ee3 (RTL of bf20878)
     - faults check PASS, 6 of 6 caught
     - not run
     - not run
     - not run
     - n/a
     - not run
     - n/a
     - Planted faults
   * - closure paths, both modes at three corners
     - f7d46ba (layout of 85cc419)
     - routed layout, timing only
     - +0.926 ns, closes at 7.774 ns
     - 0 ns
     - +0.040 ns (fast)
     - not judged
     - not run
     - not read
     - Timing closure at 8.7 ns
   * - IR drop with sparser chip grids
     - 7fcd828 (layout of 85cc419)
     - sign-off ir check, four feed patterns
     - not run
     - not run
     - not run
     - not judged
     - not run
     - not read
     - IR drop with sparser chip grids
   * - post-route ECO, ``--only slack,electrical,routing,antenna``
     - b932f1e
     - GDS, 4 sign-off checks pass (SIGNOFF PARTIAL)
     - +0.926 ns
     - 0 ns
     - +0.098 ns (fast, shift-mode ports), trace RAMs +0.102 ns
     - not judged (incremental routes)
     - 0 (router)
     - 0.805 mm\ :sup:`2`
     - Post-route ECO
   * - whole sign-off with ``--record``, after the ECO
     - a3eb000
     - SIGNOFF PASS, 31 passed
     - +0.926 ns
     - 0 ns
     - +0.098 ns (fast, shift-mode ports), func +0.102 ns
     - not judged
     - 0
     - 0.805 mm\ :sup:`2`
     - Release 1.0
   * - release 1.0: ``make signoff`` from a clean checkout, then ``--release``
     - 6b6bc7f
     - SIGNOFF PASS twice, 32 passed, own checks pass
     - +0.926 ns
     - 0 ns
     - +0.098 ns (fast, shift-mode ports), func +0.102 ns
     - not judged
     - 0
     - 0.805 mm\ :sup:`2`
     - Release 1.0
   * - first functional ECO of 1.1: cells at the mean of their neighbours
     - 06c723f
     - routed, post-route ECO stopped (DPL-0033)
     - -24.4 ns (ECO's own timing)
     - not read
     - not read
     - not judged
     - 0 (router)
     - not read
     - Functional ECO of release 1.1
   * - functional ECO with the added cells placed by the global placer
     - 06c723f
     - GDS; frozen, equiv, rtl, structure, crossings, constrained, slack, clocks, electrical pass
     - +0.908 ns
     - 0 ns
     - +0.0975 ns (fast, shift-mode ports)
     - not judged
     - 0 (router)
     - not read
     - Functional ECO of release 1.1
   * - whole sign-off with ``--record`` of the 1.1 release layout
     - 1599616
     - SIGNOFF PASS, 32 passed
     - +0.925 ns
     - 0 ns
     - +0.098 ns (fast, shift-mode ports), func +0.102 ns
     - not judged
     - 0
     - 0.830 mm\ :sup:`2`
     - Functional ECO of release 1.1, Release 1.1
   * - kit's extra DRC rules on the first 1.1 layout
     - 06c723f
     - drc PASS, 862 rules, 5,022 s
     - not run
     - not run
     - not run
     - not judged
     - 0
     - not read
     - The kit's extra DRC rules
   * - kit's extra DRC rules on the 1.1 release layout
     - 1599616
     - drc PASS, 862 rules, 5,014 s
     - not run
     - not run
     - not run
     - not judged
     - 0
     - not read
     - The kit's extra DRC rules
   * - release 1.1: ``make signoff`` from a clean checkout, then ``--release``
     - 2adbb9e
     - SIGNOFF PASS twice, 32 passed, own checks pass (4 boundary slacks listed open)
     - +0.925 ns
     - 0 ns
     - +0.098 ns (fast, shift-mode ports), func +0.102 ns
     - not judged
     - 0
     - 0.830 mm\ :sup:`2`
     - Release 1.1
   * - metal-only change of release 1.2, 22 nets routed with the rest held
     - 866b5a2
     - final, GDS
     - +0.925 ns
     - 0 ns
     - +0.099 ns (fast, shift-mode ports), func +0.102 ns
     - 0 (global route of 22 nets)
     - 0
     - 0.830 mm\ :sup:`2`
     - Metal-only change of release 1.2
   * - whole sign-off of the 1.2 layout, ``make signoff`` in the work tree
     - 0650bda
     - SIGNOFF PASS, 33 passed; own checks stopped at the pointer bench's bad case, which passed (fixed at 0a4cae4)
     - +0.925 ns
     - 0 ns
     - +0.099 ns (fast, shift-mode ports), func +0.102 ns
     - not judged
     - 0
     - 0.830 mm\ :sup:`2`
     - Release 1.2
   * - whole sign-off of the 1.2 layout with ``--record``
     - 866b5a2
     - SIGNOFF PASS, 32 passed, the record written
     - +0.925 ns
     - 0 ns
     - +0.099 ns (fast, shift-mode ports), func +0.102 ns
     - not judged
     - 0
     - 0.830 mm\ :sup:`2`
     - Release 1.2
   * - kit's extra DRC rules on the 1.2 layout
     - 866b5a2
     - drc PASS, 862 rules, 6,289 s
     - not run
     - not run
     - not run
     - not judged
     - 0
     - not read
     - The kit's extra DRC rules
   * - release 1.2: ``make signoff`` from a clean checkout, then ``--release``
     - 226e9fb
     - SIGNOFF PASS twice, 33 passed, own checks pass
     - +0.925 ns
     - 0 ns
     - +0.099 ns (fast, shift-mode ports), func +0.102 ns
     - not judged
     - 0
     - 0.830 mm\ :sup:`2`
     - Release 1.2
   * - CI on a clean clone after the release, the spare check's flip-flop rules included
     - 22fcc08
     - 10 steps passed in 1,082 s
     - +0.925 ns
     - 0 ns
     - +0.099 ns (fast, shift-mode ports)
     - not judged
     - 0
     - 0.830 mm\ :sup:`2`
     - Release 1.2
   * - grade pnc133 baseline: the 1.2 floorplan and clock plan, 7.5 ns
     - 4cbf510
     - clock tree, placement estimates
     - -0.361 ns (SRAM reads only); -1.315 ns after placement, ideal clocks
     - -7.98 ns, 60 endpoints
     - +0.097 ns (fast)
     - not routed
     - not run
     - 0.814 mm\ :sup:`2`, 52,065 cells
     - Grade pnc133: baseline with the 1.2 plans
   * - grade pnc133: read registers at the pin edge, early SRAM clock
     - 58ca080
     - clock tree, placement estimates; global route
     - +0.221 ns; -1.945 ns after placement, ideal clocks; +0.25 ns after global route (flow)
     - 0 ns
     - +0.062 ns (fast, ``pt_out_data[71]``); +0.03 ns after global route (flow)
     - 2 tracks on 2 gcell edges
     - not run
     - 0.814 mm\ :sup:`2`, 52,202 cells
     - Grade pnc133: read registers at the pin edge and an early SRAM clock
   * - grade pnc133: trunk without its middle buffer, insertion on the routed tree
     - 3eb7bba
     - clock tree; global and detailed route, extraction (measurement)
     - +0.255 ns; -1.945 ns after placement, ideal clocks; +0.254 ns routed and extracted
     - 0 ns
     - +0.062 ns (fast, ``pt_out_data[71]``); +0.020 ns routed, no repair after routing
     - 23 tracks on 23 gcell edges
     - 0 (router)
     - 0.815 mm\ :sup:`2`, 51,982 cells
     - Grade pnc133: routed insertion delay and a shorter trunk
   * - ``make release-1.2`` from an empty build folder, with the grade's files in place
     - fc2c780
     - 1.0, 1.1 and 1.2 final DEFs equal to their release checksums, 266 s
     - not read
     - not read
     - not read
     - not judged
     - not run
     - unchanged
     - Grade pnc133: routed insertion delay and a shorter trunk
   * - CI on a clean clone with the grade's three steps (24 s, 6 s and 29 s of it)
     - fc2c780
     - 13 steps passed in 1,076 s, eight threads
     - +0.925 ns (1.2)
     - 0 ns
     - +0.099 ns (1.2, fast, shift-mode ports)
     - not judged
     - 0
     - 0.830 mm\ :sup:`2` (1.2)
     - Grade pnc133: routed insertion delay and a shorter trunk
   * - grade ``pnc133``: sources at both grades and the trial layout again, from the joined sources
     - 8fc99da
     - routed tree, extracted (measurement); bench 12 of 12 at each grade
     - +0.255 ns (after the tree)
     - 0 ns
     - +0.062 ns (fast, ``pt_out_data[71]``)
     - as run 020
     - 0 (router)
     - 0.815 mm\ :sup:`2`, 51,982 cells
     - Grade pnc133: bench at both grades and the RTL freeze
   * - CI on a clean clone with an empty home, the grade's four steps in (``make ci``)
     - cb447f6
     - 14 steps passed in 1,286 s, eight threads
     - +0.925 ns (1.2)
     - 0 ns
     - +0.099 ns (1.2, fast, shift-mode ports)
     - not judged
     - 0
     - 0.830 mm\ :sup:`2` (1.2)
     - Grade pnc133: bench at both grades and the RTL freeze
   * - grade ``pnc133`` to its GDS: spare cells before the tree, post-route ECO, trunk head set in the ECO
     - af4a93a
     - final layout, extracted; insertion +5 / +13 / +17 ps against 1.2
     - +0.347 ns
     - 0 ns
     - +0.101 ns (fast, both modes)
     - 0 (final global route)
     - 0 (router)
     - 0.849 mm\ :sup:`2`, 54,657 cells (1,012 spares)
     - Grade pnc133: spare cells, repairs and the post-route ECO
   * - grade ``pnc133``, whole sign-off with ``--record``
     - e22900c
     - SIGNOFF PASS, 32 passed, faults 11 of 11
     - +0.347 ns
     - 0 ns
     - +0.100 ns (fast, ``u_lane_a_rx.sample[8]``)
     - 0
     - clean
     - 0.849 mm\ :sup:`2`
     - Grade pnc133: views, planted faults and the whole sign-off
   * - CI on a clean clone with an empty home, both grades to GDS side by side (``make ci``)
     - 7a5e031
     - 9 steps passed in 1,394 s, eight threads a layout
     - +0.925 / +0.347 ns
     - 0 ns
     - +0.099 / +0.100 ns
     - not judged
     - 0
     - 0.830 / 0.849 mm\ :sup:`2`
     - Grade pnc133: views, planted faults and the whole sign-off
   * - release 1.3 from a clean clone: ``make signoff`` (both grades) and ``--release`` on ``pnc133``
     - 59f5bc1
     - SIGNOFF PASS for ``pnc`` and ``pnc133`` (33 passed each), ``--release`` SIGNOFF PASS
     - +0.925 / +0.347 ns
     - 0 ns
     - +0.099 / +0.100 ns
     - 0
     - clean
     - 0.830 / 0.849 mm\ :sup:`2`
     - Release 1.3
   * - grade ``pnc133`` release 1.4 trial: gated synthesis, placement and tree, power by unit
     - before d2feddd
     - clock tree
     - +0.172 ns enable slack after placement, +1.049 ns after the tree
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
     - Grade pnc133 release 1.4: power by unit, gating trial
   * - grade ``pnc133`` release 1.4, whole sign-off with ``--record``
     - d2feddd
     - SIGNOFF PASS, 32 passed, faults 13 of 13, 43.75 mW; insertion 67 and 40 ps over 1.2's in the own checks
     - +0.328 ns
     - 0 ns
     - +0.100 ns
     - 0
     - clean
     - 0.822 mm\ :sup:`2`
     - Grade pnc133 release 1.4: layout and sign-off
   * - CI on a clean clone with an empty home, 1.2 and the current grade (``make ci``)
     - d2feddd
     - 8 steps passed in 2,750 s, other runs sharing the machine
     - +0.925 / +0.328 ns
     - 0 ns
     - +0.099 / +0.100 ns
     - not judged
     - 0
     - 0.830 / 0.822 mm\ :sup:`2`
     - Grade pnc133 release 1.4: layout and sign-off
   * - grade ``pnc133`` release 1.4, clock ECO and whole sign-off with ``--record``
     - 3a974cd
     - SIGNOFF PASS, 32 passed, faults 13 of 13, 43.84 mW; insertion +1 / +9 / 0 ps against 1.2 in the own checks
     - +0.383 ns
     - 0 ns
     - +0.0986 ns (fast, shift, ``reg_wdata[27]``)
     - 0
     - clean
     - 0.822 mm\ :sup:`2`
     - Grade pnc133 release 1.4: core clock insertion by ECO, and sign-off
   * - CI on a clean clone with an empty home, 1.2 and the current grade (``make ci``)
     - d630837
     - 8 steps passed in 3,196 s, beside the release run, a sign-off and the extra DRC rules
     - +0.925 / +0.383 ns
     - 0 ns
     - +0.099 / +0.0986 ns
     - not judged
     - 0
     - 0.830 / 0.822 mm\ :sup:`2`
     - Grade pnc133 release 1.4: core clock insertion by ECO, and sign-off
   * - release 1.4 from a clean clone: ``make signoff`` (both grades) and ``--release`` on ``pnc133``
     - d630837
     - SIGNOFF PASS for ``pnc`` and ``pnc133`` (33 passed each), ``--release`` SIGNOFF PASS
     - +0.925 / +0.383 ns
     - 0 ns
     - +0.099 / +0.0986 ns
     - 0
     - clean; extra rules open
     - 0.830 / 0.822 mm\ :sup:`2`
     - Release 1.4
   * - CI on a clean clone with an empty home, 1.2 and the current grade (``make ci``), checks and sign-offs side by side
     - 1e0fbb9
     - 4 steps passed in 1,684 s, beside the kit's extra DRC rules (88e9c0a: 6 steps in 2,008 s)
     - +0.925 / +0.383 ns
     - 0 ns
     - +0.099 / +0.0986 ns
     - not judged
     - 0
     - 0.830 / 0.822 mm\ :sup:`2`
     - Release 1.4
   * - kit's extra DRC rules on the 1.4 layout (DEF ``a65e0125...``)
     - 3a974cd
     - drc PASS, 862 rules, 15,483 s (two earlier runs timed out or were stopped)
     - not run
     - not run
     - not run
     - not judged
     - 0
     - not read
     - The kit's extra DRC rules
   * - reset synchronizer repair on the released 1.2 and 1.4 layouts, first whole sign-offs
     - 7867d23 to b12e8a1
     - ``pnc`` FAIL on grid alone (fill supply pins), ``pnc133`` FAIL on faults alone (4 of 13 in error); both mended
     - +0.925 / +0.383 ns
     - 0 ns
     - +0.087 / +0.0959 ns
     - not judged
     - 0
     - 0.830 / 0.822 mm\ :sup:`2`
     - Release 1.5: reset synchronizer repair of both grades
   * - release 1.5, whole sign-off with ``--record`` of each grade
     - b12e8a1 (layouts); ``pnc`` run at e0de734
     - SIGNOFF PASS for ``pnc`` and ``pnc133`` (32 passed each, faults 7 of 7 and 13 of 13), own checks of both pass
     - +0.925 / +0.383 ns
     - 0 ns
     - +0.087 / +0.0959 ns
     - not judged
     - 0
     - 0.830 / 0.822 mm\ :sup:`2`
     - Release 1.5: reset synchronizer repair of both grades
   * - CI on a clean clone with an empty home, release 1.5 of both grades with early sign-offs and routed equivalence (``make ci``)
     - 1758d3d
     - 4 steps passed in 839 s, beside a whole sign-off (an earlier run at b12e8a1 was stopped in an equivalence search)
     - +0.925 / +0.383 ns
     - 0 ns
     - +0.087 / +0.0959 ns
     - not judged
     - 0
     - 0.830 / 0.822 mm\ :sup:`2`
     - Release 1.5: reset synchronizer repair of both grades
   * - CI on a clean clone with an empty home, the machine otherwise idle (``make ci``)
     - 1ee7686
     - 4 steps passed in 805 s
     - +0.925 / +0.383 ns
     - 0 ns
     - +0.087 / +0.0959 ns
     - not judged
     - 0
     - 0.830 / 0.822 mm\ :sup:`2`
     - Release 1.5: reset synchronizer repair of both grades
