Grade pnc133: spare cells, repairs and the post-route ECO
=========================================================

The trial layout of runs 018 to 021 stopped after detailed routing. This run takes the grade to its GDS in its own
build folder (``make gds-133``), with the spare cells of release 1.1, the post-route ECO, fill and the final report of the
releases, and sets the core clock insertion against 1.2 at the end. Commits 374845d (spares and finish stages), af4a93a
(trunk head in the ECO) and e22900c (floorplan check of the read bands). The final DEF has SHA-256 ``498dbe5839e68358...``,
and the same commit rebuilt it to the same checksum in a second work tree.

Spare cells
-----------

The spare placement of release 1.1 now stands in a script of its own (``eco/r1_1/spares.tcl``), which the 1.1 change
calls where it placed the spares inline before. 1.0, 1.1 and 1.2 still rebuild to their release checksums. The grade's
clock-tree hook calls the same script on the legal placement, before the tree: 92 clusters of eight spares and three
tie cells (1,012 cells, one cluster filling a hole) and a revision spare beside each revision tie cell. Every other cell
is locked while the spares are legalized.

The revision tie cells did not reach the placement at first. The floorplan's tie fanout repair replaces every tie cell
with one named after its load, so the grade's tracks hook now holds the eight cells before that repair runs.

.. code-block:: text

   eco: 1012 spare cells in 92 clusters, 1 of them filling holes; the farthest row position 137 um from one
   check spares: 92 clusters, 0 spares used and 736 free, row positions within 144.5 um and registers within 130.2 um of a cluster, revision 0x03

Every row position lies within 144.5 um of a free NAND2, MUX2, a21o and scan flip-flop (design review RV-17; 1.2 168.3 um).

Global route
------------

The 23 tracks over on 23 gcell edges that part 1 reported from the trial's last global route were read from the line
printed before the third extra iteration. That iteration ended the route, and the final congestion report of the same
log gave no overflow. The trial needed no fix here. The final layout's global route ends the same way:

.. code-block:: text

   [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 3/30
   Total          1691292        384208           22.72%             0 /  0 /  0

Detailed routing reported no violation (``5_route_drc.rpt`` empty).

Repairs
-------

Repair after the tree and after global route runs with the flow's 0.1 ns hold margin, at the slow and fast corners.
The estimates after global route still read 0.06 ns of hold. The two ECO rounds on the routed layout, each timed on
its own extraction at the slow and fast corners in both modes, repair what is left:

.. list-table::
   :header-rows: 1

   * - figure
     - after detailed routing
     - after the ECO
   * - setup, func, slow
     - +0.347 ns
     - +0.347 ns (``u_out_q_ram.rdata[33]``)
   * - hold, func, fast
     - +0.014 ns (``u_est_ram`` ``A_DIN[31]``), 99 ends under 0.1 ns
     - +0.101 ns, 0 ends under 0.1 ns
   * - hold, shift, fast
     - +0.014 ns, 104 ends under 0.1 ns
     - +0.101 ns, 0 ends under 0.1 ns
   * - hold into the SRAMs, worst
     - +0.014 ns (``u_est_ram``)
     - +0.101 ns (``u_out_i_ram`` ``A_DIN[11]``)
   * - cells added and resized
     -
     - 70 added, 42 resized

Core clock insertion
--------------------

With the spares in, the routed tree clocked its latest register 33 ps earlier than 1.2 at the slow corner and 14 ps
later at the fast one, outside the 25 ps of design review G-3 at the slow corner. The latest registers at the slow
corner form a plateau of ungated leaves (``u_sweep_ctrl`` and the ``u_out_q_ram`` read registers, all within 1 ps),
and at the fast corner the gated ``u_rotator`` tree. Set against 1.2 by corner, the grade has about 77 ps less cell
delay and about 46 ps more wire delay at the slow corner, so a trunk change that adds cell delay is needed.

.. list-table::
   :header-rows: 1

   * - attempt
     - slow / typical / fast
     - against 1.2 (1.901 / 1.197 / 0.822 ns)
   * - final layout as first built (af4a93a's parent)
     - 1.868 / 1.195 / 0.836 ns
     - -33 / -2 / +14 ps
   * - trunk head at half drive before the tree
     - 1.867 / 1.174 / 0.816 ns
     - -34 / -23 / -6 ps
   * - trunk head at half drive in the ECO, wires kept
     - 1.875 / 1.191 / 0.829 ns
     - -26 / -6 / +7 ps
   * - as above, and the head moved 100 um along the trunk
     - 1.906 / 1.210 / 0.839 ns
     - +5 / +13 / +17 ps

Resizing before the tree let repair and routing change the leaves, which moved every corner by up to 21 ps. Done in
the ECO, the change reaches only the trunk. Moving the head 100 um towards the root gives more of the trunk wire to the
scan clock mux (``sg13g2_mux2_2``), whose delay grows with the load about as a cell's does. ``flow/eco.tcl`` takes such
cells from the layout's settings (``ECO_CELL_SIZES``, ``ECO_CELL_PLACES``), and the releases set none. Skew with the
SRAM pins is 0.485, 0.315 and 0.244 ns.

Other checks of the final layout
--------------------------------

- Floorplan: the check now keeps the two register rows under the three SRAMs open in their halos
  (``READ_BAND_SRAMS``) and still requires the rest of each halo to be blocked and empty. It failed on the grade's
  three halos before that change. The bands hold 148, 254 and 259 cells, the read registers and, next to them, cells
  that placement put into the open rows.
- Lane spread within 0.35 ns at each corner. Scan shift: eight chains of 141, 141 and 959 or 960 flops, the pattern
  returned, after the cut chain failed. Reset state at ``PNC_GRADE`` 133 on the RTL and the grade's synthesis: no
  unknown output.
- The project's closure-path report reads ``scan_in[5]`` to ``u_mac_array.g_lane[0].sum_q[35]`` at +0.088 ns hold in
  shift mode at the fast corner, where the sign-off reads +0.117 ns for the same end. The report was not reconciled
  with the sign-off's port timing; the sign-off figure is the one judged.

Not run here: the views, the sign-off and the planted faults (run 023).
