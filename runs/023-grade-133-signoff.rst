Grade pnc133: views, planted faults and the whole sign-off
==========================================================

The final layout of run 022 gets its hand-off views, the project's own checks and the whole sign-off, and the grade's
figures go into the run record. Commands, at commit e22900c:

.. code-block:: text

   make views GRADE=133 && make update-views GRADE=133
   make checks GRADE=133
   signoff run signoff/pnc133.toml --record --out build/signoff/pnc133

Views
-----

The views are written by the rules of release 1.2, which now take the layout that ``GRADE`` names, so the 1.2 views
rebuild byte for byte from them. Each timing model comes from a session that loads its corner alone. The grade's
views are committed in ``views/pnc133/`` and named under ``[[rebuilt]]`` in ``signoff/pnc133.toml``.

- Abstract: a new check (``make check-lef-pins``, after a bad case with one shape moved one track and ``scan_en``
  turned into an output) compares the macro size and every pin's direction, use and shapes with the 1.2 abstract. It
  reads 300 pins and 360 shapes, with no difference. Obstructions and antenna figures follow the routing and are not
  compared.
- Hand-off SDCs at 7.5 ns read cleanly with min and max delays on every port; the models agree with the routed netlist
  within 25 ps at each corner (``check-sdc``, ``check-model``).
- Against the 1.2 models, the grade's port slacks differ by up to 663 ps (``scan_out`` of the core chains) at the slow
  corner, 433 ps at the pass-through inputs and 385 ps at the register port's inputs. The lane captures stay within
  33 ps. The boundary check of the grade lists these by interface (``scripts/boundary_differences.py``) and fails only
  on a port that a model cannot time, which its bad case (a dropped arc) shows. The table per interface and corner is in
  the integration notes (Sicamous-PNC integration notes, Grade pnc133 in the place of release 1.2).

Planted faults
--------------

The seven faults of ``pnc`` run on the grade's build, and the grade adds four. The crossing faults link the grade's
synthesis into its final DEF (``tests/faults/link_synth.tcl`` now takes ``LINK_NETLIST`` and ``LINK_DEF``). Both
configurations bound the longest ``set_max_delay`` to their period (``max_delay_ns`` 8.7 and 7.5).

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - lane A falling data captured on the rising edge
     - ``bench:run/test=workload``
   * - pass-through stage removed
     - ``bench:run/test=passthrough``
   * - FIFO A pointer in binary, own pointer checker at 7.5 ns
     - ``make check-gray GRAY_DESIGN=design133.json``
   * - FIFO A pointer in binary, grade's synthesis linked
     - ``crossings:unlisted/func``
   * - lane B reset synchronizer bypassed, grade's synthesis linked
     - ``crossings:reset/core_rst_n``
   * - lane B input window widened
     - ``sdc:input_delay/func``
   * - FIFO B words under a false path
     - ``constrained``
   * - deadline rate left at 2,473 at ``PNC_GRADE`` 133
     - ``bench:run/test=workload`` (trace window lost)
   * - ``GRADE`` reading 0 at ``PNC_GRADE`` 133
     - ``bench:run/test=workload``
   * - a buffer between ``u_out_q_ram`` ``A_DOUT[63]`` and its read register, in the fault's copy of the final DEF
     - ``make check-read-bits-133`` (READ BITS FAIL)
   * - FIFO A read pointer bound fixed at 8.7 ns
     - ``sdc:limits/func``, set_max_delay 8.7 (at most 7.5)

The read-bit check (``make check-read-bits-133``, after its bad case) reads every read bit of the three SRAMs on the
final DEF with extracted parasitics: u_out_q_ram +0.347 ns worst, u_out_i_ram +0.495 ns, u_resid_ram +0.515 ns, none
buffered and none with logic between. It judges slack and structure, not the register's row.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 113 s
   PASS  frozen       4 of 4 items passed, 186 s
   PASS  sdc          25 of 25 items passed, 192 s
   PASS  gatesim      24 of 24 items passed, 211 s
   PASS  power        5 of 5 items passed, 388 s
   PASS  ir           2 of 2 items passed, 726 s
   PASS  lvs          14 of 14 items passed, 909 s
   PASS  drc          3 of 3 items passed, 936 s
   PASS  faults       11 of 11 items passed, 1106 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pnc133: 32 passed; not applicable: levels, record

The run took 34 minutes. Worst slacks by mode and corner, from the sign-off's timing tables:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - recovery / removal
   * - func, slow
     - +0.347 ns (``u_out_q_ram.rdata[33]``)
     - +0.257 ns (``u_out_i_ram`` ``A_DIN[30]``)
     - +2.021 / +0.711 ns
   * - func, typical
     - +1.103 ns
     - +0.164 ns
     - +3.999 / +0.410 ns
   * - func, fast
     - +1.138 ns
     - +0.100 ns (``u_lane_a_rx.sample[8]``)
     - +5.093 / +0.249 ns
   * - shift, slow
     - +14.082 ns
     - +0.257 ns
     - +13.064 / +0.382 ns
   * - shift, fast
     - +16.877 ns
     - +0.100 ns (``u_lane_a_rx.sample[8]``)
     - +16.428 / +0.129 ns

Power of the workload at the typical corner is 53.2 mW, against 45.0 mW for 1.2. ``scripts/power_split.py`` sets the two
sign-offs' instance tables side by side:

.. code-block:: text

   group                    reference mW    new mW   ratio
   SRAMs                            7.47      8.81   1.179
   clock tree buffers               8.26      9.96   1.206
   flip-flops and latches          21.15     24.35   1.152
   other logic                      8.08     10.04   1.243
   total                           44.99     53.20   1.182

The flip-flops scale with the clock (8.7 / 7.5 = 1.16). The clock tree and the other logic grow beyond that, from the
larger tree and the cells that repair added for the shorter period. Static IR drop is 0.14% on VDD and 0.09% on VSS.

Notes of the run, kept as they stand: the RTL comparison rests on 20,000 random cycles for 438 of 19,889 compare points;
the SRAMs are the kit's black boxes; the kit's extra DRC rules were not run here (``decks.extra_rules`` false; they ran alone and clean, ``runs/014-extra-drc.rst``), nor density;
glitch power is left out. The faults run copied a project of over 3 GB without 267 built files of over 1 MB, which none
of the faults needed.
