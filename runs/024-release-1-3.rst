Release 1.3
===========

Release 1.3 holds release 1.2, unchanged, and the 133 MHz grade ``pnc133``. The release run began from a clean clone
of commit 59f5bc1 with ``build/`` an empty folder, and ran ``make signoff`` and then the grade's release sign-off::

    make signoff
    signoff run signoff/pnc133.toml --release

``make signoff`` rebuilt 1.0, 1.1 and 1.2 from the derived sources, each to its release checksum, then signed off
``pnc`` and ran its own checks, then built the grade to its GDS, signed it off and ran its own checks. It started at
21:14 UTC and ended at 22:54 UTC (99 minutes) with exit 0. The release sign-off ended at 23:28 UTC (34 minutes). CI,
the flow runs of the extra DRC rules and the session's other work shared the machine with it.

Results
-------

.. code-block:: text

   release 1.0 rebuilt: 6_final.def SHA-256 8405818d6d61f723...
   release 1.1 rebuilt: 6_final.def SHA-256 3d6eb2f49b085c56...
   release 1.2 rebuilt: 6_final.def SHA-256 00f559100bdb4415...
   PASS  faults       7 of 7 items passed, 720 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pnc: 33 passed; not applicable: levels
   ...
   PASS  faults       11 of 11 items passed, 1142 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pnc133: 33 passed; not applicable: levels
   ...
   (signoff run signoff/pnc133.toml --release)
   PASS  faults       11 of 11 items passed, 1002 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pnc133: 33 passed; not applicable: levels

The own checks of both layouts passed after their bad cases, among them (grade):

.. code-block:: text

   boundary slow: ... insertion PASS: 1.906 ns, released 1.901 ns, difference 0.005 ns, tolerance 0.025 ns
   boundary typ: ... insertion PASS: 1.210 ns, released 1.197 ns, difference 0.013 ns, tolerance 0.025 ns
   boundary fast: ... insertion PASS: 0.839 ns, released 0.822 ns, difference 0.017 ns, tolerance 0.025 ns
   check spares: 92 clusters, 0 spares used and 736 free, row positions within 144.5 um and registers within 130.2 um of a cluster, revision 0x03
   PASS: 300 pins with 360 shapes against 300 pins of the reference, 0 differences
   check-read-bits-133: 160 read bits of 3 SRAMs at their registers with +0.1 ns or more

and for 1.2 the mask comparison (base masks identical), ``check-grade-115`` (byte for byte) and the boundary against
the 1.1 views (insertion 0 ps).

The grade's figures equal those of its record run (run 023) within the record check's 2%; its sign-off figures are
setup +0.347 ns, hold +0.100 ns, 53.2 mW, 44,511 synthesis cells.

Checksums
---------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
   * - ``pnc133`` final DEF (``make release-1.3`` checks it)
     - ``498dbe5839e68358``
   * - ``pnc133`` GDS view (``build/pnc133/views/pnc.gds``, without time stamps)
     - ``29dc77c09e1fbdc8``
   * - ``pnc133`` routed netlist view (``build/pnc133/views/pnc.v``)
     - ``9cc02a0393ab136a``
   * - 1.2 final DEF
     - ``00f559100bdb4415``

The text views of the grade equal those committed in ``views/pnc133/`` (sign-off ``rebuilt``). The flow's own GDS
carries time stamps, so its checksum changes with each build.

Not run or open
---------------

- The ``--release`` run leaves the kit's extra DRC rules out of a release of this size. They ran alone on the grade's
  final layout and passed (``runs/014-extra-drc.rst``).
- Density rules and DRC inside the SRAMs were not run.
- The weaknesses listed in the README stand: the bench items at both grades, the read-bit check's judging of slack and
  structure but not rows, and the project's closure-path reading of ``scan_in[5]`` (+0.088 ns) against the sign-off's
  (+0.117 ns).
