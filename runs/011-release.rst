Release 1.0
===========

Release 1.0 is the layout of commit 6b6bc7f (RTL of bf20878), signed off from a clean checkout. The flow is that of
commit a3eb000 with the post-route ECO stage; 6b6bc7f adds only the recorded figures and the release notes.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - started (UTC)
     - time
     - verdict
   * - record
     - a3eb000
     - clean clone, empty build folder: ``make gds views image``, then ``signoff run signoff/pnc.toml --record``
     - 2026-12-22 20:37
     - 230 s flow, 1,161 s sign-off
     - SIGNOFF PASS, 31 passed; 15 figures written to ``runs/signoff.csv``
   * - release, first part
     - 6b6bc7f
     - clean clone, empty build folder: ``make signoff`` (flow to GDS with the ECO, views, picture, whole sign-off, then
       every own check after its bad case)
     - 2026-12-22 21:02
     - 1,761 s in all
     - SIGNOFF PASS, 32 passed (record 17 of 17); every own check passed
   * - release, second part
     - 6b6bc7f
     - the same checkout: ``signoff run signoff/pnc.toml --release --out build/signoff/release``
     - 2026-12-22 21:32
     - 1,155 s
     - SIGNOFF PASS with the release bars, 32 passed, nothing open

The three builds gave the same routed DEF (SHA-256 ``8405818d6d61f723...``), and the committed views equal the ones
that each rebuilt. All runs used eight threads for the flow.

Sign-off report, ``make signoff`` at 6b6bc7f
--------------------------------------------

::

    PASS  slack        42 of 42 items passed, 101 s
    PASS  clocks       16 of 16 items passed, 196 s
    PASS  electrical   19 of 19 items passed, 99 s
    PASS  routing      6 of 6 items passed, 612 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  ir           2 of 2 items passed, 682 s
    PASS  drc          3 of 3 items passed, 880 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          14 of 14 items passed, 856 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  faults       6 of 6 items passed, 317 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pnc: 32 passed; not applicable: frozen, levels

    slack setup/func/slow_1p08V_125C    0.92556 ns, u_resid_ram.u_sram/A_DOUT[0] to u_resid_ram.rdata[0]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C     0.10181 ns, u_out_buf.out_i_wdata[44]$_DFFE_PP0P_/Q to u_out_i_ram.u_sram/A_DIN[44]
    slack hold/shift/fast_1p32V_m40C    0.098077 ns, reg_wdata[26] to u_reg_if.wdata_pin[26]$_DFF_P_/D
    slack recovery/func/slow_1p08V_125C 1.6643 ns, u_core_rst_sync.stage2$_DFF_PN0_/Q to u_sweep_ctrl.remainder[6]$_DFFE_PP0P_/RESET_B
    ir drop/VDD                         0.097083 % (at most 3), 1.16 mV at clkbuf_6_3__f_core_clk_tree (95.111, 751.942)
    ir drop/VSS                         0.0935 % (at most 3), 1.12 mV at hold12508 (2356.76, 748.227)
    goals die_area_um2                  2.8536e+06 (at most 2.854e+06)
    power total                         44.31 mW on the run test=workload, mode func, corner typ_1p20V_25C

Own checks, from the same ``make signoff``::

    lane spread: both lanes within 0.35 ns at slow / typ / fast
    clock tree: core_clk skew 0.171 ns, insertion 1.900 ns (slow); 0.099, 1.197 (typ); 0.084, 0.821 (fast)
    check-floorplan-bad: every fault of the bad case was caught
    SCAN SHIFT PASS
    RESET STATE PASS (RTL and synthesis netlist), after reset-state-bad caught the lost reset
    check sdc: pnc_func.sdc reads cleanly, every port constrained (and pnc_shift.sdc), after check-sdc-bad
    boundary: the model matches the routed netlist within 0.025 ns at slow / typ / fast, after check-model-bad

Release bars
------------

The ``--release`` run at 6b6bc7f, on the layout that ``make signoff`` had just built, with nothing in a pending list::

    signoff 1.6d: pnc (block, ihp-sg13g2)
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        42 of 42 items passed, 88 s
    PASS  drc          3 of 3 items passed, 833 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          14 of 14 items passed, 817 s
    PASS  faults       6 of 6 items passed, 316 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.92556 hold_slack_ns=0.098077
    SIGNOFF PASS pnc: 32 passed; not applicable: frozen, levels

Its figures equal those of the ``make signoff`` run.

Views that are not committed
----------------------------

Built by ``make views`` in the ``make signoff`` run at 6b6bc7f:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``pnc.gds``
     - 73,775,754
     - ``e4a5e11fdae378c29bab21b608df9ce6e06d12d07b217e6aee1deebae7777e1f``
   * - ``pnc.v``
     - 6,187,275
     - ``6da24a38da8c7313b9d260e2ccfcb09e849da33db6b381148c303708ed83c694``
   * - ``pnc_slow.spef``
     - 56,170,971
     - ``026a92e16fd3f7644801fd89a95503a16ce9ebe55d44ce736e413f487e033a00``
   * - ``pnc_typ.spef``
     - 56,180,389
     - ``a8d3633a600d5d9a9f183e009b1364d2dc602bf3e15cec83914cfca64564de87``
   * - ``pnc_fast.spef``
     - 56,197,880
     - ``10448c612228718881614913f77e317993118747a6ff272546878fad44bb67a2``

The committed views (``views/pnc.lef``, ``pnc_slow.lib``, ``pnc_typ.lib``, ``pnc_fast.lib``, ``pnc_func.sdc``,
``pnc_shift.sdc``) were equal byte for byte to the ones that this run built.

What was not run
----------------

- The kit's extra DRC rules (``extra_rules = false``), and the density rules, which the DRC check leaves out.
- DRC inside the SRAMs, which the deck takes as the kit's black boxes.
- Glitch power: the activity comes from a run without cell delays.
- The IR drop with sparser chip grids was run on the layout before the ECO (``runs/010-ir-sensitivity.rst``).
