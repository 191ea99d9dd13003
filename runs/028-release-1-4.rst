Release 1.4
===========

Release 1.4 holds release 1.2, unchanged, and the grade ``pnc133`` at 1.4, with the clock gates of synthesis and its
core clock insertion within 25 ps of 1.2's. The release run began from a clean clone of commit d630837 with ``build/``
an empty folder and an empty home folder, and ran ``make signoff`` and then the grade's release sign-off::

    make signoff
    signoff run signoff/pnc133.toml --release --out build/signoff/pnc133-release

``make signoff`` rebuilt 1.0, 1.1 and 1.2 from the derived sources, each to its release checksum, then signed off
``pnc`` and ran its own checks, then built the grade to its GDS, signed it off and ran its own checks. It started at
17:36 UTC and ended at 21:01 UTC (205 minutes) with exit 0. CI, a whole sign-off of the same layout in the working
checkout and two runs of the kit's extra DRC rules shared the machine with it. The release sign-off, with an output
folder of its own, started at 21:01 UTC, beside nothing but the extra DRC rules, and ended at 22:18 UTC (77 minutes) with exit 0.

Results
-------

.. code-block:: text

   release 1.0 rebuilt: 6_final.def SHA-256 8405818d6d61f723...
   release 1.1 rebuilt: 6_final.def SHA-256 3d6eb2f49b085c56...
   release 1.2 rebuilt: 6_final.def SHA-256 00f559100bdb4415...
   PASS  faults       7 of 7 items passed, 1602 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pnc: 33 passed; not applicable: levels
   ...
   clock tree: core_clk skew 0.404 ns, insertion 1.902 ns, clock fanout 8
   clock tree: core_clk skew 0.265 ns, insertion 1.206 ns, clock fanout 8
   clock tree: core_clk skew 0.197 ns, insertion 0.822 ns, clock fanout 8
   CLOCK GATES PASS
   PASS  faults       13 of 13 items passed, 2043 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pnc133: 33 passed; not applicable: levels
   make signoff exit 0

.. code-block:: text

   signoff run signoff/pnc133.toml --release --out build/signoff/pnc133-release
   PASS  lock         3 of 3 items passed, 0 s
   ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       13 of 13 items passed, 2498 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pnc133: 33 passed; not applicable: levels

The release sign-off's DRC item notes that the kit's extra rules were not run in a release of over 10,000 cells; they
ran alone (``runs/014-extra-drc.rst``).


The grade's final DEF in the clean clone has SHA-256 ``a65e0125eeef315a...``, the DEF of the record run 027 and of
``RELEASE_1_4_DEF_SHA256`` in ``flow/pnc133/rules.mk``. ``make release-1.4`` in the working checkout, before this run,
rebuilt 1.0, 1.1, 1.2, 1.3 (``498dbe5839e68358...``) and 1.4 to their checksums; it was not repeated in the clone.

Not run or open
---------------

- The kit's extra DRC rules are not part of the release sign-off; they ran alone on the 1.4 layout afterwards and passed
  (862 rules, no marker, 15,483 s; ``runs/014-extra-drc.rst``).
- Density rules and DRC inside the SRAMs; glitch and shift power.
- One hold end of the shift mode at the fast corner reads +0.0986 ns, 1.4 ps under the flow's margin (run 027).
