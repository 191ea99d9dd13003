Grade pnc133: read registers at the pin edge and an early SRAM clock
====================================================================

Run 018 left the SRAM reads of ``u_resid_ram``, ``u_out_i_ram`` and ``u_out_q_ram`` as the only failing class after the
tree. Their data leaves the pin 6.79 to 6.81 ns after the clock at the slow corner, derated, with a small load, and the
register's setup (0.33 ns) and the uncertainty (0.225 ns) leave 0.07 to 0.15 ns of the 7.5 ns period. Any wire, buffer
or late SRAM clock takes that away, and in run 018 all three were there. This run, at commit 58ca080, changes the read
alone.

Changes
-------

- ``flow/pnc133/read_flops.tcl`` (after the grid) finds each read register as the flop whose D sits alone on the net of an
  ``A_DOUT`` pin. All 160 were found so, with no logic between. Each is fixed in one of the two whole rows under the
  pin edge, with its D under its pin, and its data net is kept from repair (``setDoNotTouch``). The pin-edge halo of
  the three SRAMs turns soft, and hard pieces cover it again except the two register rows, because a fixed cell may
  not lie under a hard blockage.
- ``flow/pnc133/cts.tcl`` keeps the three SRAM clock pins off the tree, and ``flow/pnc133/post_cts.tcl`` gives each a
  ``sg13g2_buf_8`` just outside its halo, on the tree net above its registers' leaves whose arrival gives a lead nearest
  0.3 ns at the slow corner (four nets are tried). Both source the shared hooks, which still place the other four SRAMs
  on twins of the nearest leaf and run the repair.

The leads that the hook reached before repair::

    post_cts: u_resid_ram.u_sram/A_CLK on clknet_5_39_0_core_clk_tree, 0.313 ns ahead of its 32 read registers (aim 0.300)
    post_cts: u_out_q_ram.u_sram/A_CLK on clknet_5_15_0_core_clk_tree, 0.187 ns ahead of its 64 read registers (aim 0.300)
    post_cts: u_out_i_ram.u_sram/A_CLK on clknet_4_1_0_core_clk_tree, 0.337 ns ahead of its 64 read registers (aim 0.300)

For ``u_out_q_ram`` no tried net came nearer than 0.19 ns, which its reads can spare.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 018 (4cbf510)
     - run 019 (58ca080)
   * - setup WNS / TNS after placement, slow, ideal clocks
     - -1.315 / -127.0 ns
     - -1.945 / -120.0 ns (``reg_if`` read-back, before repair)
   * - setup WNS / TNS after the tree, slow
     - -0.361 / -7.98 ns (60 ends, all SRAM reads)
     - +0.221 / 0 ns (``u_rotator.g_core[0].done_y[20]``)
   * - hold after the tree, slow / fast
     - +0.240 / +0.097 ns
     - +0.266 / +0.062 ns (fast: the port ``pt_out_data[71]``)
   * - ``u_resid_ram`` reads, placement / after the tree
     - -0.565 to -0.117 / -0.361 to +0.019 ns
     - +0.225 to +0.232 / +0.492 to +0.550 ns
   * - ``u_out_i_ram`` reads, placement / after the tree
     - -0.318 to +0.165 / -0.195 to +0.136 ns
     - +0.191 to +0.195 / +0.402 to +0.541 ns
   * - ``u_out_q_ram`` reads, placement / after the tree
     - -0.217 to +0.165 / -0.118 to +0.112 ns
     - +0.191 to +0.195 / +0.261 to +0.443 ns
   * - clock lead of ``u_resid_ram``, ``u_out_i_ram``, ``u_out_q_ram``, slow
     - +0.018, -0.042, 0.000 ns
     - +0.346, +0.353, +0.199 ns
   * - setup into their inputs, slow
     - +1.107, +2.208, +1.784 ns
     - +1.276, +1.835, +1.793 ns
   * - hold into their inputs, slow / fast
     - +0.354 / +0.104, +0.240 / +0.108, +0.357 / +0.105 ns
     - +0.273 / +0.101, +0.297 / +0.101, +0.300 / +0.101 ns
   * - read hold, SRAM clock to register, fast
     - +2.294, +2.254, +2.193 ns
     - +2.085, +2.082, +2.120 ns
   * - core clock insertion, slow / typical / fast
     - 2.467 / 1.810 / 1.422 ns
     - 2.257 / 1.567 / 1.165 ns
   * - 1.2 on the same estimates
     - 2.185 / 1.561 / 1.200 ns
     - 2.185 / 1.561 / 1.200 ns
   * - difference
     - +0.282 / +0.249 / +0.222 ns
     - +0.072 / +0.006 / -0.035 ns
   * - skew with SRAM pins, slow / typical / fast
     - 0.328 / 0.347 / 0.371 ns
     - 0.442 / 0.283 / 0.235 ns
   * - standard cells after the tree, cell area
     - 52,065, 813,501 um\ :sup:`2`
     - 52,202, 814,156 um\ :sup:`2`

Every read bit, with its register, the distance from pin to D and its slack, is in
``runs/019-grade-133-read-bits.txt`` (``make read-bits-133``). No read net carries a buffer. The registers stay
``sg13g2_sdfrbpq_1`` and fixed, and the other four SRAMs read with +0.59 ns or more. The early branch adds 0.2 to 0.35
ns to the hold margin of the reads and takes as much from the setup into the three SRAMs, which keeps over 1.2 ns.

After placement the worst class is now the register read-back in ``reg_if`` (13 ends, -1.945 ns), ahead of ``u_rotator``
(121 ends, -1.426 ns), ``u_mac_array``, ``u_phase_track`` and ``u_cordic``. These are figures before timing repair,
which the flow runs after the tree, and all of them close there.

Insertion delay
---------------

Here the insertion delay was judged against release 1.2 timed the same way, on placement estimates of its final DEF,
because the estimates read 1.2's own tree 0.28 to 0.38 ns later than its routed figures (1.901, 1.197 and 0.822 ns).
Against that reference the grade was 72 ps late at the slow corner, 6 ps late at the typical one and 35 ps early at the
fast one. One trial with ``CTS_MAX_SKEW`` at 0.15 ns built the same tree, since the core tree's own skew was already
99 ps, and was dropped. The same layout, routed and extracted for run 020, gave +78, +50 and +30 ps against the routed
1.2 figures, so the estimates misjudged the difference by up to 65 ps, and run 020 takes its decision from the routed
figures.

Global route
------------

``make grt-133`` on the same settings: the final global route ends with 2 tracks over on 2 gcell edges, as in 1.0, after
first routes that were 5,074 tracks over on 3,556 edges. The flow's own figures after its repair on routed estimates are
a setup WNS of +0.25 ns and a hold WNS of +0.03 ns. The layout after the tree is drawn in ``runs/019-grade-133-cts.png``
(``make image-133``), where the register rows show under the three northern SRAMs.

Not checked here: the shift mode. Detailed routing and extraction of this layout are reported with run 020.
