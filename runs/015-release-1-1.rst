Release 1.1
===========

Release 1.1 is the layout of commit 2adbb9e: the 1.0 layout with the functional ECO of ``eco/``
(``runs/012-functional-eco.rst``). RTL freeze of 1.1 is at commit 6b97ec7, the last change of ``eco/rtl.patch``.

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
     - 1599616
     - ``signoff run signoff/pnc.toml --record`` on the layout built in the work tree
     - 2026-12-23 02:57
     - 1,444 s
     - SIGNOFF PASS, 32 passed; 15 figures written to ``runs/signoff.csv``
   * - release, first part
     - 2adbb9e
     - clean clone, empty build folder: ``make signoff`` (1.0 rebuilt and checked against its checksum, the 1.1 change,
       views, picture, whole sign-off, then every own check after its bad case)
     - 2026-12-23 03:23
     - 2,419 s in all
     - SIGNOFF PASS, 32 passed (record 17 of 17); every own check passed
   * - release, second part
     - 2adbb9e
     - the same clone: ``signoff run signoff/pnc.toml --release --out build/signoff/release``
     - 2026-12-23 04:03
     - 1,579 s
     - SIGNOFF PASS with the release bars, 32 passed, nothing open in the sign-off's own items
   * - CI
     - 2adbb9e
     - another clean clone, empty home folder: ``bash .ci/run``
     - 2026-12-23 03:23
     - 1,188 s
     - 10 passed, 0 failed

The clone and the work tree gave the same 1.1 routed DEF (SHA-256 ``3d6eb2f49b085c56...``), and the clone first rebuilt
the 1.0 routed DEF to its release checksum (``release 1.0 rebuilt: 6_final.def SHA-256 8405818d6d61f723...``). The
clones lay outside the project's parent folder, so the lock check had no locked files to compare and printed N/A there.
The record run, in the work tree, passed it (2 of 2). The release run and CI ran side by side, and the flow used eight
threads.

Sign-off report, ``make signoff`` at 2adbb9e
--------------------------------------------

::

    PASS  slack        42 of 42 items passed, 111 s
    PASS  frozen       5 of 5 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  rtl          7 of 7 items passed, 751 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  lvs          14 of 14 items passed, 975 s
    PASS  drc          3 of 3 items passed, 985 s
    PASS  faults       7 of 7 items passed, 683 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pnc: 32 passed; not applicable: lock, levels

    slack setup/func/slow_1p08V_125C    0.92549 ns, u_resid_ram.u_sram/A_DOUT[0] to u_resid_ram.rdata[0]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C     0.10181 ns, u_out_buf.out_i_wdata[44]$_DFFE_PP0P_/Q to u_out_i_ram.u_sram/A_DIN[44]
    slack hold/shift/fast_1p32V_m40C    0.09843 ns, reg_wdata[26] to u_reg_if.wdata_pin[26]$_DFF_P_/D
    frozen ports, pins, pin_order, outline, placement: 0 changes each
    frozen figures: cells_added 1616, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1420
    ir drop/VDD 0.097083 %, drop/VSS 0.088917 %
    power total 44.98 mW on the run test=workload, mode func, corner typ_1p20V_25C

Own checks, from the same ``make signoff``::

    lane spread: both lanes within 0.35 ns at slow / typ / fast
    clock tree: core_clk skew 0.172 ns, insertion 1.901 ns (slow); 0.099, 1.197 (typ); 0.084, 0.822 (fast)
    SCAN SHIFT PASS (chains of 141, 141, 959, 960, 959, 960, 959 and 958 flops), after the cut chain was caught
    RESET STATE PASS (1.1 RTL and synthesis netlist), after the lost reset was caught
    GRAY BENCH PASS: 12 runs, after the binary write pointer of FIFO A was caught
    check sdc: both SDCs read cleanly, every port constrained with min and max delays, after check-sdc-bad
    boundary: the model matches the routed netlist within 0.025 ns at slow / typ / fast, after check-model-bad
    boundary against 1.0: within 0.025 ns at typ and fast; at slow 4 slacks pending (reg_rdata[25] setup 29.7 and
        hold 25.3 ps, reg_rdata[29] setup 28.5 ps, pt_out_data[7] setup 25.5 ps); insertion within 0.001 ns
    check spares: 95 clusters, row positions within 139.9 um and registers within 120.0 um of a cluster, revision 0x02

Release bars
------------

The ``--release`` run at 2adbb9e, on the layout that ``make signoff`` had just built::

    signoff 1.6d: pnc (block, ihp-sg13g2)
    PASS  frozen       5 of 5 items passed, 180 s
    PASS  drc          3 of 3 items passed, 937 s
    PASS  faults       7 of 7 items passed, 635 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pnc: 32 passed; not applicable: lock, levels

Its figures equal those of the ``make signoff`` run. The four boundary slacks that ``tb/pending`` lists are the project's
own items; the sign-off passed with them listed.

Views that are not committed
----------------------------

Built by ``make views`` in the clone. The GDS view is written by KLayout without time stamps and each SPEF with a fixed
``*DATE``, so a rebuild gives the same bytes: the same five files built in the work tree were equal byte for byte.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``pnc.gds``
     - 74,893,586
     - ``e3be5bf637857b255f140be7b4f4c9812356b739313d47927275553dcf5cb298``
   * - ``pnc.v``
     - 6,405,793
     - ``e1f88d7f8978d8a89a91f75f336819b2f839dce788e0c9ef7ce1c714cbeebfa6``
   * - ``pnc_slow.spef``
     - 57,471,575
     - ``305d69f5fe3268a0bd7040c8281452b00e2d161d17a49e3e5df9f4f736581441``
   * - ``pnc_typ.spef``
     - 57,481,164
     - ``88beb9800bd444332c371f46431401519e7b7a08cc8a05065e95eec273d92754``
   * - ``pnc_fast.spef``
     - 57,499,234
     - ``4df970e46d004178c31e048ca3e0ec20a90c99fb17f0ad59ba9cb60b17155e8b``

The committed views (``views/pnc.lef``, ``pnc_slow.lib``, ``pnc_typ.lib``, ``pnc_fast.lib``, ``pnc_func.sdc``,
``pnc_shift.sdc``) were equal to the ones that the clone built (``rebuilt`` 6 of 6).

What was not run or is open
---------------------------

- The boundary misses and the tester-port hold margin above (``runs/012-functional-eco.rst``,
  ``runs/013-port-reference.rst``).
- The kit's extra DRC rules: passed on the first 1.1 layout, and run again on the release layout
  (``runs/014-extra-drc.rst``): PASS, 862 rules, no marker, 5,014 s.
- The density rules, DRC inside the SRAMs, and glitch power.
