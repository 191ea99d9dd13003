Grade pnc133: bench at both grades and the RTL freeze
=====================================================

The grade's bench and its trial layout were made on separate lines of work and joined at commit 8fc99da. This run
repeats both there, from the joined sources, before the grade's RTL is declared frozen.

Sources at both grades
----------------------

``signoff run signoff/pnc.toml --only lock,design,bench,coverage,mutants`` (8.7 ns) and the same with
``signoff/pnc133.toml`` (7.5 ns), at commit 8fc99da:

.. list-table::
   :header-rows: 1

   * - figure
     - ``pnc``, 8.7 ns
     - ``pnc133``, 7.5 ns
   * - verdict
     - SIGNOFF PARTIAL, 5 passed
     - SIGNOFF PARTIAL, 5 passed
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - ``bench_sweep_cycles``, ``bench_kernel_cycles``
     - 10,605, 69
     - 10,981, 69
   * - coverage, lines and branches
     - 99.534%, 99.232%
     - 99.534%, 99.232%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The same four survivors stand at both grades (21, 90, 93, 103), as in release 1.2. The bench takes its grade from
``+period_ns``. Its checks of the grade were seen to fail on scratch copies of the RTL that were not committed: with
the deadline rate left at 2,473 every run fails at 7.5 ns, with 2,866 or 2,868 ``dr6_clock_stop`` fails (and
``lane_loss`` with 2,868), and with ``GRADE`` reading 0 every run fails at 7.5 ns. A period of 9.0 ns fails as no
grade's.

Sweeps at the largest trace delay, in exploration runs that were not committed: 11,102 cycles at ``TRACE_DELAY`` 45,
11,110 at 48 and 11,113 at 49 under ``pnc133`` (bound 11,111); 11,480 at 380 under ``pnc`` (bound 11,500). The
specification's 45 leaves 9 cycles for the lane phase. ``dr2_indices`` now sweeps at each grade's largest delay.

``signoff run signoff/pnc.toml --only gatesim`` at commit cb447f6 ran the new bench on the 1.2 synthesis and routed
netlists from three random starts and from all ones: PASS, 24 of 24 items. The grade's netlists were not simulated,
since its layout has no final netlist yet.

With the planted fault ``fifo_b_words_false_path`` rewritten for the constraints' period parameter (its hunk named
the old ``8.7``), ``signoff run signoff/pnc.toml --only faults`` gave 7 of 7 caught, and the whole sign-off of release
1.2 at commit b5fa485 gave SIGNOFF PASS, 33 passed (record 17 of 17: setup +0.925 ns, hold +0.099 ns, 44.99 mW, the
figures of ``runs/signoff.csv``), so the shared constraints, configuration and bench leave 1.2 signed off.

Trial layout from the joined sources
------------------------------------

``make place-133 cts-133 paths-133 read-bits-133 route-133 routed-reports-133 check-clock-tree-133
check-read-flops-133-bad image-133 equiv-place-133`` from an empty grade folder took 3 min 30 s with eight threads and
gave the figures of run 020 again: setup +0.255 ns after the tree with no failing endpoint, every read bit +0.255 ns or
more, insertion 1.908, 1.208 and 0.813 ns (within 7, 11 and 9 ps of release 1.2), skew 0.473 ns at the slow corner,
and the placed netlist EQUIVALENT to the RTL at ``PNC_GRADE`` 133::

    worst setup slow 0.255 ns at u_out_q_ram.rdata[31]$_DFF_P_/D
    worst hold fast 0.062 ns at pt_out_data[71]
    insertion PASS: 1.908 ns, routed 1.2 1.901 ns, difference 0.007 ns, tolerance 0.025 ns
    insertion PASS: 1.208 ns, routed 1.2 1.197 ns, difference 0.011 ns, tolerance 0.025 ns
    insertion PASS: 0.813 ns, routed 1.2 0.822 ns, difference 0.009 ns, tolerance 0.025 ns

``signoff run signoff/pnc133.toml --only frozen``, with ``-D layout`` at a folder holding a copy of the routed trial
DEF as ``6_final.def``, at commit cb447f6: PASS, 0 changes of ports, pins, pin order and outline against the 1.2 final
DEF.

Decision
--------

The grade's RTL is frozen at commit bff0b44, its last change: the deadline rate by grade and the ``GRADE`` register.
No read bit is under +0.1 ns after the tree, so the read takes no second register, and no other path class fails
after repair.

Not run here: gate-level simulation, faults and power of the grade, post-route repair, fill and the shift mode of its
layout.
