Release 1.2
===========

Release 1.2 is the layout of commit 226e9fb: the 1.1 final layout with the metal-only change of ``eco/r1_2``
(``runs/016-metal-only-change.rst``). RTL freeze of 1.2 is at commit ceacca3, which added ``STATUS.TRIGGER_DROPPED`` to
``rtl/``.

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
     - 866b5a2
     - ``signoff run signoff/pnc.toml --record`` on the layout built in the work tree
     - 2026-12-23 06:35
     - 1,774 s
     - SIGNOFF PASS, 32 passed; 15 figures written to ``runs/signoff.csv``
   * - first release run
     - 4b594f9
     - clean clone, empty build folder: ``make signoff``
     - 2026-12-23 07:07
     - stopped after the sign-off
     - SIGNOFF FAIL: ``equiv``, ``gatesim``, ``size`` and ``record`` found no ``build/synth/pnc.v``
   * - release, first part
     - 226e9fb
     - clean clone, empty build folder: ``make signoff`` (1.0 and 1.1 rebuilt and checked against their checksums, the
       1.2 change, views, picture, the 1.2 synthesis, whole sign-off, then every own check after its bad case)
     - 2026-12-23 07:47
     - 2,319 s in all
     - SIGNOFF PASS, 33 passed (record 17 of 17); every own check passed
   * - release, second part
     - 226e9fb
     - the same clone: ``signoff run signoff/pnc.toml --release --out build/signoff/release``
     - 2026-12-23 08:28
     - 1,428 s
     - SIGNOFF PASS with the release bars, 33 passed, nothing open in the sign-off's own items
   * - CI
     - 226e9fb
     - another clean clone, empty home folder, six threads: ``bash .ci/run``
     - 2026-12-23 07:47
     - 1,201 s
     - 10 passed, 0 failed

The first release run, at 4b594f9, showed that ``make signoff`` did not build the synthesis of the current sources: the
1.2 layout is made from the 1.1 layout, whose own synthesis is of the derived 1.1 sources, and the work tree had the 1.2
netlist from earlier targets. Commit 226e9fb makes it a prerequisite of ``make signoff``, and the release was run again
from a new clone. CI at 4b594f9 had passed (10 steps, 1,342 s), since its equivalence step builds the netlist.

Before these, a whole ``make signoff`` in the work tree at 0650bda passed the sign-off (33 passed), and its own checks
stopped at the bad case of the pointer bench, which passed: after the sources moved into ``rtl/``, the bench script no
longer mapped the design's RTL paths to the planted copy, so the bad case ran on the plain sources. Commit 0a4cae4 fixed
the mapping, and the bad case has failed as it must since.

Both clones rebuilt 1.0 and 1.1 to their release checksums before the change::

    release 1.0 rebuilt: 6_final.def SHA-256 8405818d6d61f723...
    release 1.1 rebuilt: 6_final.def SHA-256 3d6eb2f49b085c56...

The clones and the work tree gave the same 1.2 final DEF (SHA-256 ``00f559100bdb4415...``). The clones lay beside the
work tree, so the lock check compared the locked files.

Sign-off report, ``make signoff`` at 226e9fb
--------------------------------------------

::

    PASS  slack        42 of 42 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  frozen       5 of 5 items passed, 222 s
    PASS  ir           2 of 2 items passed, 712 s
    PASS  rtl          7 of 7 items passed, 737 s
    PASS  lvs          14 of 14 items passed, 889 s
    PASS  drc          3 of 3 items passed, 894 s
    PASS  faults       7 of 7 items passed, 593 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pnc: 33 passed; not applicable: levels

    slack setup/func/slow_1p08V_125C    0.92549 ns, u_resid_ram.u_sram/A_DOUT[0] to u_resid_ram.rdata[0]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C     0.10181 ns, u_out_buf.out_i_wdata[44]$_DFFE_PP0P_/Q to u_out_i_ram.u_sram/A_DIN[44]
    slack hold/shift/fast_1p32V_m40C    0.098549 ns, reg_wdata[26] to u_reg_if.wdata_pin[26]$_DFF_P_/D
    frozen ports, pins, pin_order, outline, base_layers: 0 changes each
    frozen figures: cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 22
    rtl not a full proof: 445 of 19889 compare points rest on 20000 random cycles
    ir drop/VDD 0.097083 %, drop/VSS 0.088917 %
    power total 44.99 mW on the run test=workload, mode func, corner typ_1p20V_25C

Own checks, from the same ``make signoff``::

    lane spread: both lanes within 0.35 ns at slow / typ / fast
    clock tree: core_clk skew 0.172 ns, insertion 1.901 ns (slow); 0.099, 1.197 (typ); 0.084, 0.822 (fast)
    SCAN SHIFT PASS (chains of 141, 141, 959, 960, 959, 960, 960 and 958 flops), after the cut chain was caught
    RESET STATE PASS (1.2 RTL and synthesis netlist), after the lost reset was caught
    GRAY BENCH PASS: 12 runs, after the binary write pointer of FIFO A was caught
    check sdc: both SDCs read cleanly, every port constrained with min and max delays, after check-sdc-bad
    boundary: the model matches the routed netlist within 0.025 ns at slow / typ / fast, after check-model-bad
    boundary against 1.1: within 0.025 ns at slow / typ / fast; insertion difference 0.000 ns at each
    check spares: 95 clusters, 7 spares used and 753 free, row positions within 139.9 um and registers within
        120.0 um of a cluster, revision 0x03, after check-spares-bad
    masks: 37 of 37 layers compared; masks that differ: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5;
        base masks that differ: none, after check-masks-bad

Release bars
------------

The ``--release`` run at 226e9fb, on the layout that ``make signoff`` had just built::

    signoff 1.6d: pnc (block, ihp-sg13g2)
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  frozen       5 of 5 items passed, 180 s
    PASS  rtl          7 of 7 items passed, 655 s
    PASS  drc          3 of 3 items passed, 834 s
    PASS  faults       7 of 7 items passed, 588 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pnc: 33 passed; not applicable: levels

Its figures equal those of the ``make signoff`` run. ``tb/pending`` is empty: the four boundary rows of 1.1 left it
once the boundary check compared against the 1.1 views.

Views that are not committed
----------------------------

Built by ``make views`` in the clone, and equal byte for byte to the same files built in the work tree.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``pnc.gds``
     - 74,902,348
     - ``325b5adbc00082f9c35a8995a168f7c9c2d65ae0f4bef437239755784901edfa``
   * - ``pnc.v``
     - 6,406,128
     - ``b08ce01b16881bcadc5b9a1d03393087b470e4e36427e01a0973df2f6f1668bc``
   * - ``pnc_slow.spef``
     - 57,484,782
     - ``644037838c6ea358a286ea00a85aa36eb500cd4fb7051fd1ab1247156104eb93``
   * - ``pnc_typ.spef``
     - 57,494,408
     - ``fbf9a9b8ce39de622260841130cd8c817d145d3901b8c2d5216131950c9083de``
   * - ``pnc_fast.spef``
     - 57,512,557
     - ``37de0a3a9b201e709a815cf747b34dd317e1f0ba156aa5a5769ae40139fb85ae``

The committed views (``views/pnc.lef``, ``pnc_slow.lib``, ``pnc_typ.lib``, ``pnc_fast.lib``, ``pnc_func.sdc``,
``pnc_shift.sdc``) were equal to the ones that the clone built (``rebuilt`` 6 of 6).

After the release
-----------------

Commit 5b79a9c made the spare check judge a used spare flip-flop by the rules of the specification (an ungated leaf of
its domain with at most 8 loads and no lane capture register, a reset net shared with registers of that domain, a scan
enable net, scan links from and to registers of that domain), with a planted flip-flop left on its ties in the bad case.
On the release layout it reports::

    flip-flop spare_x08_y04_sdff: core_clk leaf clknet_leaf_244_core_clk_tree with 7 loads, reset shared with 7
        registers, scan from u_sweep_ctrl.trig_accepted[8]$_DFFE_PP0P_ to u_sweep_ctrl.sweep_ref_min[9]$_DFFE_PP_

What was not run or is open
---------------------------

- Shift-mode hold at the fast corner stays +0.099 ns at the tester ports, under the flow's own 0.1 ns margin
  (``runs/013-port-reference.rst``).
- The kit's extra DRC rules ran alone on the same DEF (``runs/014-extra-drc.rst``): PASS, 862 rules, no marker, 6,289 s.
  Density rules and the inside of the SRAMs were not checked.
- The bench does not clear the flag from ``core_rst_n`` in test mode, and no drop meets the wrap of ``TRIG_DROPPED``.
