Sicamous-PNC release 1.0 notes
==============================

Release 1.0 hands the ``pnc`` block to chip integration: the frozen RTL (RTL freeze at commit bf20878), the layout that
the flow rebuilds from it, the hand-off views and the sign-off of both modes at every corner. The release record
(``runs/011-release.rst``) gives the commit, the two sign-off runs, their times, excerpts of their reports and the
checksums of the views that are not committed. What the chip must provide is in the integration notes (Sicamous-PNC
integration notes).

What is delivered
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - where
     - made by
   * - specification, interface, design review
     - ``doc/``
     - written; the specification's Size section gives the planned size from the first synthesis
   * - RTL and testbench
     - ``rtl/``, ``tb/``, ``model/``
     - written; the bench is self-checking against the reference model
   * - constraints by mode
     - ``constraints/pnc_func.sdc``, ``constraints/pnc_shift.sdc``
     - written; they source the sign-off's helper for the port budgets
   * - synthesis, scan, floorplan, power grid, placement, clock tree, routing and post-route ECO scripts
     - ``tools/``, ``flow/``, ``Makefile``
     - written; ``make signoff`` runs them from a clean checkout
   * - layout
     - ``build/views/pnc.gds``
     - ``make views``, a copy of the flow's merged GDS; not committed
   * - abstract
     - ``views/pnc.lef``
     - ``make views`` (``flow/abstract.tcl``) on the final database; committed
   * - routed netlist
     - ``build/views/pnc.v``
     - ``make views`` (``flow/netlist.tcl``), scan chains and antenna diodes included; not committed
   * - parasitics at slow, typical and fast
     - ``build/views/pnc_CORNER.spef``
     - ``make views`` (``flow/extract.tcl``), nominal rules scaled by 1.12, 1.00 and 0.88; not committed
   * - timing models at slow, typical and fast
     - ``views/pnc_CORNER.lib``
     - ``make views`` (``flow/views.tcl``), one session for each corner; committed
   * - hand-off constraints
     - ``views/pnc_func.sdc``, ``views/pnc_shift.sdc``
     - ``make views`` (``flow/handoff_sdc.tcl``), plain SDC with the budgets as numbers; committed
   * - sign-off configuration and the specification's locked limits
     - ``signoff/``
     - the limits file is the specification's, copied unchanged
   * - run records
     - ``runs/``
     - one table of runs and a record of each run that decided something

Each committed view starts with a comment that names the command that made it. ``make update-views`` copies the views just
built into ``views/``, and every whole sign-off and CI compare the two.

What the checks covered
-----------------------

The sign-off (the installed ``signoff`` command, configured in ``signoff/pnc.toml``) ran every check of a block in both
modes at its corners: the bench on the RTL and the netlists, coverage, mutants, size, equivalence, the RTL comparison,
structure, crossings, placement, macros, grid, routing, antennas, power, static IR drop, DRC, LVS, corners, parasitics,
slack, clocks, electrical limits, SDC budgets, constrained paths, exceptions, the committed views, goals, the six planted
faults and the record. The project's own checks, each run after a bad case that it must fail, cover what the sign-off
does not judge:

.. list-table::
   :header-rows: 1

   * - own check
     - covers
     - does not cover
   * - lane spread
     - the 12 capture flops of each lane against their windows and each other, at slow, typical and fast
     - the chip's routing between the lane pads and the pins
   * - clock tree
     - core clock skew and insertion with the SRAM pins, and clock fanout, at slow, typical and fast
     - the lane and scan clocks' own trees, which the sign-off's clocks check judges
   * - floorplan
     - routing layers, utilization, outline, SRAM places and keep-outs, channels, pin groups, supply, lane fences, scan
       chains and scan enable tree, against the specification
     - routability, which the flow and the sign-off judge
   * - scan shift
     - a pattern through each of the eight chains of the routed netlist
     - capture, ATPG and fault coverage
   * - reset state
     - no unknown control output after reset, in four-state runs of the RTL and the synthesis netlist
     - the routed netlist, which the sign-off's gate-level runs cover from random and all-ones starts
   * - hand-off SDC
     - each hand-off SDC read alone: no unknown command, no unmatched object, no unconstrained port
     - other timers than OpenSTA
   * - timing model
     - each corner's model against the routed netlist with its parasitics, port by port, setup and hold, within 25 ps
     - the reset pins' recovery arcs and shift-mode timing through the models

The planted faults (lane capture edge, binary FIFO pointer, pass-through stage, lane B window, reset synchronizer bypass,
FIFO words under a false path) show that the bench, crossings, sdc and constrained checks fail on this block's own faults.
The binary FIFO pointer is caught because its register name is not listed, not because the check judges Gray coding
(``runs/008-faults.rst``).

Not run, not met, or resting on an estimate
-------------------------------------------

- The kit's extra DRC rules (``extra_rules = false``): they run on one core and had not ended after three hours.
- DRC density rules, and DRC inside the SRAMs, which the deck takes as the kit's black boxes.
- Glitch power: the power comes from a workload run without cell delays.
- The IR drop rests on the chip's TopMetal2 feeds as the integration notes describe them. The drop with sparser grids
  was run on the layout before the post-route ECO.
- The RTL comparison rests on 20,000 random cycles for 447 of its 19,586 compare points; the rest is proved.
- Four mutants survive the bench; none of them changes an output (``runs/003-mutants.rst``).
- The shift-mode reset crossing is listed with its reason, not verified.
- The lane B test-mode reset bypass is not exercised by the bench.
- The block has 41,367 logic cells, a third over the first estimate of 31,000 and within the ceiling of 62,000.
- The timing models are up to 14 ps optimistic on hold at the register port's long nets.
- No ATPG was run, and no silicon exists.
