Functional ECO of release 1.1
=============================

Release 1.1 adds ``SWEEP_CYCLES`` (0x016), steps the revision byte of ``ID`` to 0x02 and adds spare cells, as an
engineering change on the routed 1.0 database. The RTL, model and bench changes are patches in ``eco/`` on a copy of the
1.0 sources. ``make functional`` runs ``eco/functional.tcl`` on ``base/5_2_eco.odb``, the 1.0 layout after its
post-route ECO and before fill, after the build has rebuilt release 1.0 to its release checksum (routed DEF SHA-256
``8405818d6d61f723...``). The 1.1 chain then runs the post-route ECO, fill, the final report and the GDS as 1.0 did, in
the flow variant ``r1_1``.

What the stage does
-------------------

- ``eco/cone_patch.py`` compares the 1.0 and 1.1 synthesis netlists, which keep their register names. The 100 registers
  that 1.1 adds (``u_sweep_ctrl.u_sweep_timer``) are copied into the database with the 406 cells of their data cones,
  back to released registers (``trig_pin``, ``trig_prev``, the window and bank flags, ``sweep_number[0]``,
  ``u_out_buf.last_accepted``) that it finds by name.
- The read data flops of ``reg_if`` take the new word by hand-written gates: an AND-OR ahead of each of the 32 flops adds
  ``SWEEP_CYCLES`` at 0x016 (the released logic reads 0 there), and a MUX2 on bits 0 to 7 selects the revision ties at
  0x000. Eight revision ties and eight spare ties of the other polarity stand beside each other.
- The global placer places the added cells alone with every released cell fixed. 91 spare clusters stand on a grid, and
  four more filled the holes that the legalizer left over 140 um from any cluster.
- Each added register joins a released clock leaf with room under the fanout limit, never one that clocks a port
  register, and the core reset and scan enable nets likewise. Six runs of 15 to 17 registers go into the six core
  chains between flops that are not at ports. Three nets over the fanout limit got 8 buffers.
- Only the 204 released nets whose pins changed lost their wires, and the port nets were routed first.

From the stage's log::

    eco: 100 registers and 406 cells of the synthesized cones
    eco: 1045 spare cells in 95 clusters, 4 of them filling holes; the farthest row position 140 um from one
    eco: 100 added registers on released clock leaves, 3356 um from their nearest leaf pins in all
    eco: 8 buffers on 3 nets over the fanout limit
    eco: 571 cells of the change, 1045 spare cells, 856 nets added, 204 released nets rerouted, 0 antenna repairs

The post-route ECO then found nothing to repair in either round::

    eco before: func slow setup +0.923 ns (u_resid_ram.rdata[0]$_DFF_P_/D)
    eco: 0 cells added (0 of them for hold leftovers), 0 resized, 0 removed, 0 of the resized moved
    eco after: shift fast hold +0.101 ns (u_reg_if.wdata_pin[26]$_DFF_P_/D), 0 ends under 0.1 ns

How it got there
----------------

Each row is a layout from ``make gds views`` on the committed flow of the time, judged by the ECO's own timing and the
boundary check (``make check-boundary``: every port's setup and hold slack through the 1.1 model against the released
1.0 model under the 1.1 hand-off constraints, 25 ps allowed, and the clock-tree insertion within 20 ps).

.. list-table::
   :header-rows: 1

   * - change
     - setup, slow
     - insertion, slow
     - ports over 25 ps (slow / typ / fast)
     - cause found
   * - cells placed at the mean of their neighbours, then legalized
     - -24.4 ns
     - not judged
     - not judged
     - the legalizer spread the counters over 400 um, so gates drove 0.3 pF
   * - global placer for the added cells alone
     - +0.904 ns
     - 1.903 ns
     - 3 groups at every corner
     - the post-route ECO ran its design repair for 6 fanout misses, which also buffered reset and test nets at ports,
       and repaired shift hold at ``reg_wdata`` with larger delay cells
   * - leaves of port registers refused, fanout buffered in the stage
     - +0.907 ns
     - 1.902 ns
     - 5 / 2 / 2
     - the port test saw no delay cell behind a port, so ``wdata_pin`` leaves took new flops and 165 um more wire
   * - port test through delay cells, chain runs between non-port flops, port nets routed first
     - +0.923 ns
     - 1.903 ns
     - 3 / 0 / 0
     - a new read data wire runs beside the ``reg_rdata[23]`` output net and adds 4.6 fF of coupling
   * - one added register per leaf
     - not judged
     - 2.048 ns
     - 7 / 5 / 2
     - nearest leaves with room lay up to 300 um away
   * - leaf buffers of their own on parent nets
     - not judged
     - 2.087 ns
     - 4 / 0 / 0
     - the new leaves came 190 ps later than the released ones
   * - double spacing for every added net
     - not judged
     - 1.976 ns
     - 47 / 29 / 15
     - 8,317 routing violations at the start, and the router moved many released nets
   * - read selection cells held on their flops during placement
     - not judged
     - 1.918 ns
     - 7 / 1 / 0
     - other wires met the output nets
   * - spare grid 55 um in from the edge, holes filled (release)
     - +0.923 ns
     - 1.901 ns
     - 6 slacks on 5 ports / 0 / 0
     - as above

The last three experiments were taken back. The release layout keeps the fourth row's flow with the spare cover on top.

Boundary of the release layout
------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - port slacks against 1.0
     - core clock insertion (1.0)
   * - slow
     - four outside 25 ps: ``reg_rdata[25]`` setup 29.7 and hold 25.3 ps, ``reg_rdata[29]`` setup 28.5 ps,
       ``pt_out_data[7]`` setup 25.5 ps; every other within 25 ps
     - 1.901 ns (1.900)
   * - typical
     - every port within 25 ps
     - 1.197 ns (1.197)
   * - fast
     - every port within 25 ps
     - 0.822 ns (0.821)

The four slow-corner misses stand in ``tb/pending`` with their figures, and the boundary check passes on them only while
they are listed. Their outputs keep over 1.6 ns of setup slack against the 3.9 and 4.3 ns budgets. We found no placement
of the read data selection that kept every output net free of new coupling, since the register port's output nets run
through the area where the selection must join its flops.

What was not done
-----------------

- The spare flip-flops have their clock pins tied low. A metal-only change must connect them as the specification
  describes. No metal-only change was tried.
- The sweep timer's registers are 60 to 500 um from the chain links they joined, so the scan wires are long. Shift
  timing passes with over 11 ns of setup margin.
- The router was not asked to keep new wires a set distance from the port nets, apart from routing those first.
