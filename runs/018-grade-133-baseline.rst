Grade pnc133: baseline with the 1.2 plans
=========================================

The grade's netlist (``make synth-133``, 44,518 cells against 43,589 for the 1.2 netlist) was laid out at commit
4cbf510 with nothing of its own: the floorplan, pins, fences, scan, grid and clock plan of release 1.2, and
``CORE_PERIOD`` 7.5 at every stage. The run stops after the clock tree. Figures come from ``make paths-133``,
``make read-bits-133`` and ``make check-clock-tree-133`` on that layout, all on placement estimates.

Failing endpoints
-----------------

Before the tree, with ideal clocks and no timing repair yet, 214 setup endpoints fail at the slow corner. Repair after
the tree closes every class but the SRAM reads:

.. list-table::
   :header-rows: 1

   * - class
     - after placement (ideal clocks)
     - after the tree
   * - logic ``u_rotator``
     - 123 ends, -1.315 ns
     - met
   * - register read-back (``reg_if``)
     - 6 ends, -0.950 ns
     - met
   * - logic ``u_mac_array``
     - 23 ends, -0.787 ns
     - met
   * - logic ``u_resid_gen``
     - 4 ends, -0.263 ns
     - met
   * - logic ``u_cordic``
     - 6 ends, -0.215 ns
     - met
   * - SRAM read ``u_resid_ram``
     - 32 ends, -0.565 ns
     - 31 ends, -0.361 ns
   * - SRAM read ``u_out_i_ram``
     - 18 ends, -0.318 ns
     - 21 ends, -0.195 ns
   * - SRAM read ``u_out_q_ram``
     - 2 ends, -0.217 ns
     - 8 ends, -0.118 ns
   * - pass-through middle stage, clock gate enables, ports, crossings, resets
     - none failing
     - none failing
   * - all
     - 214 ends, WNS -1.315 ns, TNS -127.0 ns
     - 60 ends, WNS -0.361 ns, TNS -7.98 ns

The worst path after the tree shows the fault of the read (``build/pnc133/reports/paths_4_cts.rpt``)::

     1  0.014  0.030  0.157  2.027 ^ core_clk_sram_buf_2/X (sg13g2_buf_16)
     1  0.031  0.138  6.787  8.815 ^ u_resid_ram.u_sram/A_DOUT[7] (RM_IHPSG13_1P_512x32_c2_bm_bist)
     1  0.063  0.063  0.083  8.897 v rebuffer8023/Y (sg13g2_inv_8)
     ...
                                     9.244   data arrival time
     8  0.021  0.082  0.161  9.359 ^ clkbuf_leaf_204_core_clk_tree/X (sg13g2_buf_2)
                           -0.327    8.883   library setup time
                                    -0.361   slack (VIOLATED)

The register stands far from the SRAM, repair put four inverters on the read net, and the SRAM is clocked 0.17 ns after
the register, because the 1.2 plan hangs each SRAM clock pin on a twin of the nearest leaf. The other four SRAMs read
with +0.54 ns or more.

Read bits, hold and clock
-------------------------

.. list-table::
   :header-rows: 1

   * - SRAM
     - read slack, placement
     - read slack, after the tree
     - bits under +0.1 ns
     - buffered read nets
     - hold into inputs, slow / fast
   * - ``u_resid_ram``
     - -0.565 to -0.117 ns
     - -0.361 to +0.019 ns
     - 32 of 32
     - 32
     - +0.354 / +0.104 ns
   * - ``u_out_i_ram``
     - -0.318 to +0.165 ns
     - -0.195 to +0.136 ns
     - 59 of 64
     - 19
     - +0.240 / +0.108 ns
   * - ``u_out_q_ram``
     - -0.217 to +0.165 ns
     - -0.118 to +0.112 ns
     - 54 of 64
     - 4
     - +0.357 / +0.105 ns

Every bit is listed in ``runs/018-grade-133-read-bits.txt``. Worst hold after the tree is +0.240 ns at the slow corner
and +0.097 ns at the fast one.

The core clock insertion delay is 2.467, 1.810 and 1.422 ns at the slow, typical and fast corners, and the skew with the
SRAM pins 0.328, 0.347 and 0.371 ns. Release 1.2, timed the same way on its final DEF, gives 2.185, 1.561 and 1.200 ns,
so the grade's tree is 0.22 to 0.28 ns later. The tree builder made 628 leaf buffers where 1.2 has 392, and the gated
tree of ``u_rotator`` is one level deeper (826 to 841 ps against 673 to 686 ps), which the ungated tree then matches.

The layout has 52,065 standard cells after the tree (taps, fill and diodes aside) and 813,501 um\ :sup:`2` of cell
area. The layout that 1.2 comes from had 50,393 cells and 795,965 um\ :sup:`2` at the same stage (the 1.0 flow), and
the 1.2 final layout has 52,570 with its spares and the repairs after routing.

Decision
--------

No path class but the SRAM reads survives repair, so the next run changes only the read: registers at the pin edge
and an early clock for the three SRAMs. Not checked here: routing, and any extraction of the tree.
