Sicamous-PNC integration notes
==============================

``pnc`` is delivered as a hard block for the interrogator chip. It sits between the two ADC pad groups on the south side and
the phase demodulator and host interface to the north, west and east. These notes give what the chip team needs to place,
connect, power and time it. Ports, registers and port timing are in the interface document (Sicamous-PNC interface).

Views
-----

``make views`` builds the hand-off views under ``build/views/`` from the routed database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``pnc.gds``
     - SRAMs and cells merged, fill included
   * - abstract
     - ``pnc.lef``
     - pins, obstructions on Metal1 to Metal5 and TopMetal1
   * - timing model
     - ``pnc_slow.lib``, ``pnc_typ.lib``, ``pnc_fast.lib``
     - each written in a session with one corner loaded, from constraints without the boundary driving cells
   * - netlist
     - ``pnc.v``
     - the routed netlist, scan included
   * - parasitics
     - ``pnc_slow.spef``, ``pnc_fast.spef``
     - for flat timing of the chip
   * - constraints
     - ``pnc_func.sdc``, ``pnc_shift.sdc``
     - the block's own constraints by mode

Placement and pins
------------------

- The block is a 2:1 rectangle with its long side east-west. Its size is set from the synthesized scan netlist at RTL freeze,
  and the present figure is in the README.
- Lane A pins sit on the south edge, west part, and lane B pins on the south edge, east part. The lane pads should be placed
  right below their pins, because the lane windows are held inside the block and any skew between a lane's clock and data
  routes on the chip adds to the window directly.
- The clock, reset and test pins stand in an 80 um channel on the south edge near x = 840 um. The register port and stream
  pins are on the north edge over the channel between the two output SRAMs. Scan pins are on the west edge.
- The pass-through bus enters on the west edge and leaves on the east edge at the same height, above the kernel store.
- TopMetal2 is free over the whole block. No chip signal should cross the block below TopMetal2.

Power
-----

- The supply pins are the TopMetal1 straps (``VDD`` and ``VSS``), upright, 2.2 um wide, at a pitch of 75.6 um. There is no
  ring. The SRAM supplies (``VDD!``, ``VDDARRAY!``) are tied to ``VDD`` inside the block.
- The chip is expected to cross the block with TopMetal2 straps, east-west, at a pitch of 151.2 um (two TopMetal1 pitches),
  and to join every TopMetal1 strap where they cross. The block's static IR analysis feeds each strap at exactly those
  crossings, so a coarser chip grid invalidates it.
- The block's static drop is held to 3% of the supply per rail. In a chip where the top grid has its own drop, the chip team
  must share its IR budget between the levels, because the two drops add.

Clocks and resets
-----------------

- ``core_clk`` (115 MHz) comes from the board oscillator pad. Its tree starts at the die centre, and its insertion delay at
  the slow corner is reported in the README. The block's core-clock port budgets count from the mean clock arrival at its
  port registers, so the chip's clocking of the host, the stream consumer and the pass-through neighbours must account for
  that insertion delay.
- ``lane_a_clk`` and ``lane_b_clk`` are forwarded by the ADCs with their data and are asynchronous to the core and to each
  other. Their data are center-aligned, valid 1.8 ns before and after each edge at the block pins, at every corner.
- ``scan_clk`` replaces all three in scan shift, through the clock multiplexers behind the clock pins, when ``test_mode`` is
  high. ``test_mode`` must only change with the clocks stopped.
- ``core_rst_n``, ``lane_a_rst_n`` and ``lane_b_rst_n`` are asserted asynchronously and released inside the block by reset
  synchronizers. A reset of one domain alone is allowed at any time, and its effect is given in the specification.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the west edge. Chains 0 and 1 hold the lane A and lane B
domains. Chains 2 to 7 hold the core and are balanced. In shift mode (``test_mode`` = 1, ``scan_en`` = 1) only ``scan_clk``
runs, at up to 25 MHz, with half a cycle of the tester's input and output delay at the scan ports.
