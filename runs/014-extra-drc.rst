The kit's extra DRC rules
=========================

The sign-off leaves the kit's extra DRC rules out of a block of this size (``extra_rules = false``), and a run of them on
the first 1.0 layout had not ended after three hours. For release 1.1 they were run alone, on their own output folder,
from the deck settings of their own file::

    timeout 18000 signoff run signoff/pnc.toml --only drc -D decks=signoff/pnc.decks_extra.toml \
        -D layout=build/drc-extra/layout --out build/drc-extra/signoff

``signoff/pnc.decks_extra.toml`` sets ``extra_rules = true`` and a patience of 8, so the sign-off's own time-out of each
tool is eight times the usual, and the run as a whole had a time-out of five hours. The layout was a copy of the 1.1
routed DEF and GDS of commit 06c723f (DEF SHA-256 ``298d8d57...``, GDS ``ad812c86...``), the first 1.1 layout, so later
rebuilds could not change it under the run.

Result
------

Started 2026-12-22 23:30 UTC, ended 00:54 UTC (5,022 s)::

    PASS  drc          3 of 3 items passed, 5022 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
            note: density was not checked

The deck item reads "ran 862 KLayout rules", with no marker, and the GDS matched the database in every wire and cell.

That layout had 72 spare clusters on a 200 um grid and the first placement of the change. The release layout differs by
the spare grid of 180 um with four more clusters, the clock leaves and scan links of the added registers and the port
routing order (``runs/012-functional-eco.rst``). A second run on the release layout (commit 1599616, DEF SHA-256 ``3d6eb2f4...``, GDS ``0ae11f56...``, the same DEF as
the release run's) was started at 03:00 UTC on its own copy with a time-out of three hours (``timeout 10800``) and
ended at 04:24 UTC::

    PASS  drc          3 of 3 items passed, 5014 s

It also ran 862 KLayout rules with no marker, and the GDS matched the database.

Release 1.2
-----------

A third run, on the 1.2 layout of the metal-only change (commit 866b5a2, DEF SHA-256 ``00f55910...``, the same DEF as the
1.2 record and release runs, GDS ``c79177f2...``), was started at 05:43 UTC on its own copy
(``-D layout=build/drc-extra-r12/layout --out build/drc-extra-r12/signoff``) with a time-out of three hours
(``timeout 10800``), beside the other runs of that session, and ended at 07:28 UTC::

    PASS  drc          3 of 3 items passed, 6289 s

It ran 862 KLayout rules with no marker, and the GDS matched the database. The run took longer than the two before,
because the flow, the sign-off runs and CI shared the machine with it.

Not run: the density rules, and DRC inside the SRAMs, which the deck takes as the kit's black boxes.

Grade pnc133
------------

A fourth run, on the final layout of the grade ``pnc133`` (commit af4a93a's layout, DEF SHA-256 ``498dbe58...``, the DEF of
the grade's record and release runs, GDS ``60a533da...``), was started at 21:16 UTC on its own copy
(``-D layout=build/drc-extra-133/layout --out build/drc-extra-133/signoff``, from ``signoff/pnc133.toml``) with a
time-out of three hours, beside the release run of 1.3, and ended at 22:58 UTC::

    PASS  drc          3 of 3 items passed, 6132 s

It ran 862 KLayout rules with no marker, and the GDS matched the database (no shape missing, no cell differing).

Grade pnc133, release 1.4
-------------------------

A fifth run, on the final layout of release 1.4 (commit 3a974cd's layout, DEF SHA-256 ``a65e0125...``, the DEF of the
record run 027 and of the release run, GDS ``7473d7a9...``), was started at 17:13 UTC on its own copy
(``-D layout=build/drc-extra-14/layout --out build/drc-extra-14/signoff``, from ``signoff/pnc133.toml``) with a time-out
of three hours (``timeout 10800``). A whole sign-off, CI and the release run shared the machine with it, with a load of
up to 11 on 15 cores. It did not end: the time-out stopped it at 20:13 UTC, so the item is **not passed**. Of the six
parts of the extra deck that the sign-off runs, five had ended, each with ``Number of DRC errors for maximum rule set:
0`` in its log (parts 0, 1, 2, 3 and 5, the longest 7,591 s); part 4 had written no line of its log after three hours.
Part 4 was left running by the time-out and ended at 21:03 UTC on a termination signal, still inside one rule
(``ext_interacting``), with no marker written. The sign-off's own ``drc`` check without the extra rules passed on the
same layout (run 027, and the release run 028). A sixth run, on its own copy (``build/drc-extra-14b``) with a time-out of
four hours, was started at 20:25 UTC; the stop at the end of that session ended it, with part 4 still running.

A seventh run, on its own copy of the same layout (``build/drc-extra-14c``, DEF ``a65e0125...``, GDS ``7473d7a9...``),
was started at 23:14 UTC with a time-out of four and a half hours (``timeout 16200``)::

    timeout 16200 signoff run signoff/pnc133.toml --only drc -D decks=signoff/pnc.decks_extra.toml \
        -D layout=build/drc-extra-14c/layout --out build/drc-extra-14c/signoff

The own checks of both layouts ran beside it in its first 20 minutes and CI twice later (33 and 28 minutes); the
machine was otherwise idle. It ended at 03:32 UTC::

    PASS  drc          3 of 3 items passed, 15483 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

It ran 862 KLayout rules with no marker (``gds/wires``: 0 shapes of the database missing from the GDS; ``gds/cells``: 0
cells differing), and each of the six parts of the deck logged ``Number of DRC errors for maximum rule set: 0``. Part 0
took 7,610 s and part 4 14,358 s; part 4 spends its time in the latch-up rules (``LU.c`` and ``LU.c1`` are its last),
which the sign-off runs flat on one core. The extra rules are **passed** on the 1.4 layout.
