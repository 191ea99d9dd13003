First routed layout and the first whole sign-off run
====================================================

The first layout taken to GDS was built from the netlist of the RTL at commit bf20878 with the flow that was later
committed as 86f4ab3: a placed trunk from the south clock channel to the die centre, the SRAM clock pins balanced with the
flops, a two-branch capture structure for each lane, the constraints read again after the tree, repair at both corners,
routing, fill and GDS, then the hand-off views (GDS, LEF, Liberty for slow and fast, netlist, SPEF, SDC).

The project's own checks on that layout:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - ``core_clk`` skew at slow, 5,661 sinks with 8 SRAM clock pins
     - 0.171 ns
     - 0.6 ns
   * - ``core_clk`` insertion at slow
     - 1.900 ns
     - 2.7 ns
   * - lane spread at slow, lane A and lane B
     - 0.019 and 0.025 ns
     - 0.35 ns
   * - lane spread at fast, lane A and lane B
     - 0.011 and 0.013 ns
     - 0.35 ns
   * - scan shift through the routed netlist
     - 8 chains of 141, 141 and 942 or 943 flops returned their pattern
     - every chain

The whole sign-off run (``make signoff``) on this layout wrote its timing reports within the first half hour. Worst
slacks from those reports are below. They were first recorded as setup and hold, but they are the recovery and removal
slacks of the reset pins, as the first whole sign-off (same flow inputs) showed. Setup and hold of this layout were not
read.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - recovery
     - removal
   * - func
     - slow
     - +1.664 ns
     - +0.749 ns
   * - func
     - typical
     - +4.267 ns
     - +0.431 ns
   * - func
     - fast
     - +5.772 ns
     - +0.264 ns
   * - shift
     - slow
     - +11.798 ns
     - +0.205 ns
   * - shift
     - fast
     - +16.023 ns
     - +0.061 ns

The run did not finish. After three hours, two of the kit's extra DRC rule decks were still running, each on one core, so
the run gave no verdict and no report, and IR drop, DRC, LVS, antennas, power and the other layout checks are not judged
yet. The figures above are read from the run's report files, not from a verdict. The next run leaves the extra rules out
(``[decks] extra_rules = false``, which the sign-off allows above 10,000 cells and prints on every run) and runs them once
at release.
