IR drop with sparser chip grids
===============================

The block's supply reaches the chip over TopMetal2 straps that cross its TopMetal1 stripes. The sign-off computes
the static drop with feed points at those crossings, with VDD and VSS straps at 151.2 um each, as the integration
notes assume. This record gives the chip team the margin when their grid joins the block more sparsely.

Method
------

``scripts/power_sources.py`` writes the feed points from the routed DEF. Since commit 7fcd828 it keeps only every
Nth strap of each net (``--pitch-factor N``), or only the southmost and northmost strap of each net (``--edges``).
The offsets of the first straps (75.6 um for VDD, 151.2 um for VSS) are kept. The sign-off configuration takes its
source file from ``[vars] power_sources``, whose default is the committed ``signoff/pnc.power.toml``, so the
main run is unchanged. The alternative files were written to ``build/ir/`` and never committed:

::

    python3 scripts/power_sources.py build/flow/results/ihp-sg13g2/pnc/base/6_final.def --pitch-factor 2 \
        > build/ir/pnc.power.pitch2.toml
    python3 scripts/power_sources.py build/flow/results/ihp-sg13g2/pnc/base/6_final.def --pitch-factor 4 \
        > build/ir/pnc.power.pitch4.toml
    python3 scripts/power_sources.py build/flow/results/ihp-sg13g2/pnc/base/6_final.def --edges \
        > build/ir/pnc.power.edges.toml
    signoff run signoff/pnc.toml --only ir -j 4 --out build/signoff-ir-base
    signoff run signoff/pnc.toml --only ir -j 4 -D power_sources=build/ir/pnc.power.pitch2.toml \
        --out build/signoff-ir-pitch2

The last command was run in the same way for ``pitch4`` and ``edges``. Every run was made at commit 7fcd828 on
the routed layout of the closure record (``runs/009-closure.rst``), one at a time. The ir check works out the
workload's power itself. Its note confirms the sources that each run read, for example ``VDD at the 124 points of
power.sources``.

Results
-------

.. list-table::
   :header-rows: 1

   * - feed pattern
     - feed points (VDD, VSS)
     - VDD drop
     - VSS drop
     - check time
   * - 151.2 um a net (integration notes)
     - 248, 217
     - 0.097% (1.16 mV)
     - 0.091% (1.09 mV)
     - 301 s
   * - 302.4 um a net
     - 124, 124
     - 0.107% (1.28 mV)
     - 0.091% (1.10 mV)
     - 293 s
   * - 604.8 um a net
     - 62, 62
     - 0.139% (1.66 mV)
     - 0.149% (1.79 mV)
     - 295 s
   * - north and south edges only
     - 62, 62
     - 0.230% (2.76 mV)
     - 0.189% (2.27 mV)
     - 266 s

The baseline equals the whole sign-off's figures, so the configuration change leaves the main run as it was. Each
run took its check time plus about a second, about 5 minutes each and 20 minutes for the four.

With feeds only along the north and south edges, the worst VDD point moves from the west end of the core clock tree
(``clkbuf_6_3__f_core_clk_tree`` at 95, 752 um) to ``clkbuf_leaf_21_core_clk_tree`` (109, 752 um), halfway up the
block's height. That is the middle of the TopMetal1 stripes, which then carry all the current from the edges. VSS
is worst at ``_48268_`` (612, 575 um).

Every pattern holds the 3% limit. The sparsest one run, feeds only along the north and south edges, leaves a drop
of 0.23%, 13 times below the limit. As far as the block's own drop goes, the chip's grid may join it at its north and south edges
alone.

What was not run
----------------

- The drop is the block's own, from ideal supplies at the feed points. The drop in the chip's TopMetal2 grid and
  pads comes on top of it.
- Only the straps' phase of the integration notes was run. At four times the pitch no VDD strap crosses the block
  north of 680.4 um, and another phase would move the worst point.
- A single edge, or feeds at a few points, was not run.
- The power is that of the 8.7 ns clock. At the 7.774 ns period of the closure record the dynamic power would be up to
  12% higher, and the drop with it.

Release 1.1
-----------

The same three feed patterns were written from the routed DEF of release 1.1 (commit 1599616, SHA-256 ``3d6eb2f4...``) and
run in turn with ``signoff run signoff/pnc.toml --only ir -j 4 -D layout=build/drc-extra/layout -D
power_sources=build/ir/pnc.power.NAME.toml``, on a copy of that layout. The main run is the whole run with ``--record``
on the same layout.

.. list-table::
   :header-rows: 1

   * - feeds
     - VDD
     - VSS
     - 1.0, VDD / VSS
   * - every crossing (151.2 um), main run
     - 0.097%
     - 0.089%
     - 0.097% / 0.094%
   * - every second crossing
     - 0.107%
     - 0.089%
     - 0.107% / 0.091%
   * - every fourth crossing
     - 0.142%
     - 0.150%
     - 0.139% / 0.149%
   * - north and south edges only
     - 0.230%
     - 0.191%
     - 0.230% / 0.189%

The 1.1 change adds 0.7 mW (45.0 against 44.3 mW) spread over the core, and every pattern still holds 3%.
