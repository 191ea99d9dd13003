First placement
===============

The first run through global placement on the first netlist of the whole RTL, synthesized just before commit 195ad6b (scan flops swapped after the floorplan, eight chains stitched
after a first global placement, fences for the lane receivers) decided the core size and showed one constraint fault.

- The core is 2,328.48 x 1,164.24 um (2:1), sized for 52% from 0.750 mm\ :sup:`2` of cells after the scan swap and
  0.667 mm\ :sup:`2` of SRAMs. The die is 2,388.96 x 1,194.48 um, because rows start on whole row heights from the origin.
- Starting utilization 52.3%, 53.2% after repair. 5,933 scan flops, all in chains (two lane chains of 141, six core chains
  of 941 or 942). ``scan_en`` gets 850 buffers at a fanout of 8 or less.
- A scratch global route had no overflow at about 21% usage.

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS (slow)
     - TNS
   * - ``core_clk``
     - -0.08 ns
     - -0.22 ns, 7 endpoints
   * - ``lane_a_clk``
     - -1.21 ns
     - 1 endpoint
   * - ``lane_b_clk``
     - -2.23 ns
     - 1 endpoint

The core paths are logic depth inside the rotator core and ``resid_gen``, not wire, and lie within the target of -0.44 ns.

The two lane failures are the scan inputs ``scan_in[0]`` and ``scan_in[1]``. Their delay was written at half a lane period
against the rising edge, while the head of each lane chain is a falling-edge capture flop. The timer checks the scan data
pin whatever the scan enable, so the path had no time at all. The fix is in the constraints: each lane's scan input counts
from the falling edge that its first flop captures on, which leaves it half a period in both modes.

Not judged in this run: hold (repaired after the clock tree), the lane capture structure and the clock trunk, which come
with the clock-tree stage.
