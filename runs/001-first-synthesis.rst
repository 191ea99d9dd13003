First synthesis and the lane count
==================================

The first synthesis of the whole RTL (commit 8fe6330, slow corner, ideal clocks) sets ``LANES``. The
specification asks for the setting from 4 to 6 that comes nearest 31,000 logic cells, counting neither buffers nor ties
nor the seven SRAMs. We synthesized the same RTL three times, with only the parameter's default changed in a scratch copy.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - all cells
     - buffers and ties
     - logic cells
     - registers
     - worst slack (ideal)
   * - 4
     - 42,926
     - 1,663
     - 41,256
     - 5,935
     - -1.04 ns
   * - 5
     - 47,684
     - 1,854
     - 45,823
     - 6,328
     - -1.53 ns
   * - 6
     - 50,531
     - 1,770
     - 48,754
     - 6,552
     - -1.44 ns

``LANES`` stays at 4, the nearest setting. The block is 33% above the planned 31,000 cells, within the locked ceiling of
62,000. Unit synthesis runs point to the units that grew past their plan:

- ``phase_track`` (about 5,400 cells against 2,400): the four 8 x 24 deskew products take a third of it,
- ``rotator`` (about 5,000 against 2,200): a 38-bit CORDIC stage of two iterations a cycle,
- ``sweep_ctrl`` (about 3,650 against 1,100): the latched sweep settings, the record queue and the 32-bit lane counts,
- ``out_buf`` (about 2,000 against 800) and ``hilbert`` (about 3,200 against 2,500).

Cell area before the scan swap is 0.64 mm\ :sup:`2`, against 0.57 in the plan, so the core grows to keep 52% starting
utilization (see the first placement). The worst ideal-clock paths are in the deskew products and the 32-bit sums of
``resid_gen``. They were left for placement to judge, since synthesis estimates wires by fanout alone.
