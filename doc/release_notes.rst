Sicamous-PNC release notes
==========================

Release 1.5
-----------

Release 1.5 repairs the reset synchronizers of both grades. Each reset release is now synchronized once in each domain
that it clears: each lane's receiver takes the write side's synchronized reset, and the read-side synchronizers take the
lane reset alone, since the core reset clears the read side itself (Sicamous-PNC specification, Resets). Before, two
synchronizers of one release could take it at different edges. A trigger held across a core reset could then lose its
windows to a one-cycle lane clear (``TRACE_LOST``, ``REF_LOST``), and a lane release could let the FIFO write a zero as
sample 0 of the lane. Releases 1.0 to 1.4 carry that fault (review row S-8). The directed reset-release bench
(``make reset-release``) splits such releases by forcing one synchronizer late, and it fails on the 1.4 sources
(``make reset-release-bad``).

Both grades take the change on their released layouts, ``pnc`` on 1.2 and ``pnc133`` on the grade's 1.4, and keep
their outlines, pins, cell places, clock insertion and port timing (Sicamous-PNC integration notes, Release 1.5). The
register map is unchanged, ``ID`` included. The whole sign-off of each grade with ``--record`` and the own checks are in
``runs/029-release-1-5-reset-repair.rst``. The final DEFs rebuild from committed files with ``make gds`` and
``make gds-133``.

- The two lane scan chains are two flops shorter (139 each); the core chains are unchanged.
- The views are in ``views/`` and ``views/pnc133/``. The abstracts are those of 1.2 and 1.4. The models differ from the
  released ones by at most 2.9 ps (``pnc``) and 9.1 ps (``pnc133``, ``scan_out[1]``) at the slow corner.
- The specification now states when a lane's clear ends, and that a lane released with the core or after it can lose
  the windows of a trigger in the first five core cycles. The chip releases the lane resets first for a clean first
  sweep.

Not run or listed for 1.5:

- The release run from a clean checkout (``make signoff`` and ``--release``) has not been run, so release 1.5 is not
  declared.
- The kit's extra DRC rules were not run on the 1.5 layouts.
- Hold at the fast corner, under the flow's margin of 0.1 ns but met (the sign-off's bar is 0): ``pnc``
  ``u_reg_if.reg_rdata[1]`` to the scan input of ``u_rotator.residual_head``, +0.087 ns in both modes, after the router
  moved a net of the rotator's gated clock tree; ``pnc133`` ``u_fifo_b.wr_gray[3]`` to its synchronizer in shift mode,
  +0.096 ns.
- Glitch and shift power, density rules and DRC inside the SRAMs, as for 1.4.

Release 1.4
-----------

Release 1.4 (release run at commit d630837) brings the grade ``pnc133`` within release 1.2's workload power of
45.0 mW, with the same function, registers, outline, pins, pin order and port budgets as 1.3, and takes 1.3's place. Release 1.2 is unchanged
and still rebuilds to its checksum. The RTL is unchanged since the grade's freeze (bff0b44), so 1.4 reads ``ID`` and
``GRADE`` as 1.3 does: nothing in the register map tells 1.4 from 1.3. The whole sign-off with ``--record`` is
``runs/027-grade-133-release-1-4-insertion.rst``. The release run from a clean checkout of commit d630837 gave SIGNOFF
PASS for both grades and on ``--release`` (``runs/028-release-1-4.rst``). The kit's extra DRC rules, run alone on its
layout, passed with no marker (``runs/014-extra-drc.rst``). The grade's final DEF rebuilds to SHA-256
``a65e0125eeef315a...`` (``make release-1.4``, which also rebuilds 1.0, 1.1, 1.2 and 1.3 to theirs).

- Synthesis puts clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) on the registers of ``u_sweep_ctrl``,
  ``u_reg_if``, ``u_resid_gen`` and ``u_kernel_gen``: 222 gates on 1,598 bits, at most 8 bits a gate, chosen on the
  switching of the bench run ``dr6_clock_stop``. The SRAM read registers, lane capture flops, pass-through stages and
  registers by the core-clock ports keep ungated clocks (1,075 registers, found by query in
  ``scripts/ungated_registers.tcl``).
- Workload power at the typical corner is 43.84 mW, against 53.20 mW for 1.3 and 45.0 mW for 1.2.
- Core clock insertion is 1.902, 1.206 and 0.822 ns at slow, typical and fast, within 9 ps of 1.2's; skew with the
  SRAM pins 0.404 ns at slow. The post-route ECO sizes twelve core-clock buffers and gives the rotator's clock gate a
  buffer of its own to get there.
- The views are in ``views/pnc133/``; those of the 1.3 grade are kept in ``views/release-1.3/``, and ``make release-1.3``
  still rebuilds 1.3 to ``498dbe5839e68358...``. Port timing differs from the 1.3 models by up to 627 ps at the slow
  corner (scan out of the core chains), so the chip must time 1.4 with its own models (Sicamous-PNC integration notes,
  Grade pnc133, release 1.4).

Not run or listed for 1.4 (nothing is open):

- Glitch power is not estimated; shift power was not estimated.
- Density rules and DRC inside the SRAMs were not run.
- One hold end of the shift mode at the fast corner, ``reg_wdata[27]`` to ``u_reg_if.wdata_pin[27]``, reads +0.0986 ns,
  1.4 ps under the flow's hold margin of 0.1 ns (the sign-off's bar is 0); listed, not repaired.
- The bench weaknesses listed for 1.2 and 1.3 stand.

Release 1.3
-----------

Release 1.3 (commit 59f5bc1) adds the 133 MHz grade ``pnc133`` beside release 1.2, which is unchanged and still rebuilds to its release
checksum. The grade is the current RTL at ``PNC_GRADE`` 133 (RTL freeze at commit bff0b44), laid out again for a 7.5 ns
core clock on the 1.2 outline, ports, pins and pin order, so the chip takes it in 1.2's place where it runs 12 kHz
pulses. What the chip must change and may keep is in the integration notes (Sicamous-PNC integration notes, Grade pnc133
in the place of release 1.2). The grade's whole sign-off with ``--record`` is ``runs/023-grade-133-signoff.rst``, and the
release run from a clean checkout is ``runs/024-release-1-3.rst``: ``make signoff`` gave SIGNOFF PASS for both grades
(33 passed each) and the grade's ``--release`` run gave SIGNOFF PASS. The grade's final DEF rebuilds to SHA-256
``498dbe5839e68358...`` (``make release-1.3``).

- The host reads ``GRADE`` at 0x017 (1 for ``pnc133``, 0 for ``pnc``). The grade closes its capture windows at 2,867 core
  cycles per 1,024 samples, and its sweep meets 11,111 cycles for a trace delay up to 45 samples, with ``stream_ready``
  high and a reference window that ends at least 30 samples before the trace window (``REF_DELAY`` + 319 no more than
  ``TRACE_DELAY`` + 1,024).
- The grade's views are in ``views/pnc133/``: abstract, timing models at three corners and both hand-off SDCs at 7.5 ns.
  Its abstract has the pins of 1.2's, shape for shape, and its core clock insertion is within 17 ps of 1.2's at each
  corner. Its port timing differs from the 1.2 models by up to 663 ps at the slow corner, so the chip must time it with
  its own models.
- Power of the workload at the typical corner is 53.2 mW, against 45.0 mW for 1.2.
- The grade carries 92 spare clusters (736 free spares) and a spare beside each revision tie cell, placed before its
  clock tree.

Not run or open for 1.3
~~~~~~~~~~~~~~~~~~~~~~~

- The project's closure-path report reads ``scan_in[5]`` at +0.088 ns of shift-mode hold at the fast corner, where the
  sign-off reads +0.117 ns; the two readings of the port timing were not reconciled.
- Release 1.2 keeps its open items below. The bench weaknesses of both grades are listed in the README.

Release 1.2
-----------

Release 1.2 (commit 226e9fb) is the 1.1 layout with one change made in metal and vias alone, from spare cells that 1.1
placed. From a clean checkout, ``make signoff`` and the ``--release`` run both gave SIGNOFF PASS (33 passed), and the kit's
extra DRC rules, run alone, passed on the same layout. Its release record (``runs/017-release-1-2.rst``) gives the runs,
excerpts of their reports and the checksums of the views that are not committed, and the run record of the change is
``runs/016-metal-only-change.rst``.

- ``STATUS[9]`` ``TRIGGER_DROPPED`` is a sticky flag, set when ``TRIG_DROPPED`` counts a dropped trigger and cleared by a
  write of one to bit 9 of ``STATUS``. A drop at the edge at which the clear lands leaves it set. Bit 8 and the other fields
  keep their behaviour (Sicamous-PNC specification, Trigger, and Sicamous-PNC interface, Registers).
- ``ID`` reads 0x504E4303. Revision bit 0 moved from its tie-low cell to the tie-high spare beside it.
- The flag joins the core chain of ``scan_in[6]``, which is one flop longer. The chain lengths of each release are in the
  integration notes (Sicamous-PNC integration notes, Test).

The masks that change
~~~~~~~~~~~~~~~~~~~~~

The mask comparison (``make check-masks``) XORs the 1.2 GDS with the 1.1 GDS layer by layer:

.. list-table::
   :header-rows: 1

   * - masks
     - against 1.1
   * - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - differ (Metal3 272 um2 and Metal5 191 um2 of XOR, the others under 60 um2)
   * - the base layers of the GDS (Activ, GatPoly, Cont, pSD, NWell, and the boundary, SRAM, recognition and text
       layers), Metal1, TopVia1 and TopMetal1, with the pin and text shapes of every metal
     - identical

Only the metal and via masks from Via1 to Metal5 need new reticles. Every cell, fill included, stands where 1.1 placed
it.

Spares used
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - spare
     - what it does now
   * - ``spare_x08_y04_mux2``
     - register write to address 0x010 in the acknowledge cycle, the AND of two released nets
   * - ``spare_x08_y04_nand2``
     - the clear of the flag, active low: that write AND ``cmd_wdata[9]``
   * - ``spare_x08_y04_inv0``
     - the drop pulse, from the released net that carries it inverted
   * - ``spare_x08_y04_a21o``
     - the flag's next state
   * - ``spare_x08_y04_sdff``
     - the flag register, clocked from ``clknet_leaf_244_core_clk_tree``, reset with ``TRIG_ACCEPTED``, in the chain of
       ``scan_in[6]``
   * - ``spare_x05_y04_mux2``
     - register read of address 0x010 in the register cycle, the AND of two released nets
   * - ``spare_x05_y04_a21o``
     - bit 9 of the read data, ahead of the ``reg_rdata[9]`` register

753 spares stay free: 189 inverters, 94 NAND2, 95 NOR2, 93 MUX2, 93 a21o, 95 buffers and 94 flip-flops. Every row
position has a cluster within 139.9 um, and a free cell of each kind within 168.3 um.

What the chip keeps from 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's frozen check found no change of ports, pin shapes, pin order, outline or base layers. It counts one cell
added and one removed, which are the two revision tie cells of bit 0 trading places on its net, and 22 nets rerouted, the
changed nets alone. The core clock insertion delay is 1.901, 1.197 and 0.822 ns at slow, typical and fast, as in 1.1.
Every port's setup and hold slack through the 1.2 timing model is within 2.9 ps of the 1.1 model's at slow, 1.7 ps at
typical and 0.9 ps at fast. A chip timed on the 1.1 views may keep them. The 1.1 views stay in ``views/release-1.1/``,
and the 1.2 views, in ``views/``, differ from them by those few picoseconds.

Not run or open for 1.2
~~~~~~~~~~~~~~~~~~~~~~~

- Shift-mode hold at the fast corner is +0.099 ns at the tester-port ends, under the flow's own 0.1 ns margin, as in 1.1.
- The bench does not clear the flag from ``core_rst_n`` in test mode, and does not drop a trigger as ``TRIG_DROPPED``
  wraps from 0xFFFF.
- Near cluster ``x08_y04`` a row position lies up to 168.3 um from a free NAND2, MUX2, a21o or flip-flop.

Release 1.1
-----------

Release 1.1 (commit 2adbb9e) is the 1.0 layout with one functional change made as an engineering change on it, and spare
cells for later metal-only changes. Its release record (``runs/015-release-1-1.rst``) gives the two sign-off runs, excerpts
of their reports and the checksums of the views that are not committed. ``make signoff`` and the ``--release`` run both gave SIGNOFF PASS, and
the kit's extra DRC rules, run alone, passed on the same layout. The run record of the change is
``runs/012-functional-eco.rst``.

- ``SWEEP_CYCLES`` (0x016, read only) gives the published sweep's time in core cycles, from its trigger's sampling edge to
  the transfer of its last stream word, saturating at 0xFFFF, and in bits [31:16] the longest since the core reset. It is
  published with ``LAST_SWEEP`` and read under the same rule (Sicamous-PNC interface, Registers).
- ``ID`` reads 0x504E4302. The revision byte comes from eight tie cells with a spare tie of the other polarity beside each,
  so a metal-only change can step it.
- 95 clusters of spare cells (two inverters, NAND2, NOR2, MUX2, AND-OR, buffer and scan flip-flop each, inputs tied low,
  outputs open) stand within 140 um of every row position (Sicamous-PNC specification, Revision and later changes).
- The 100 added registers are stitched into the six core chains, and the lane chains are unchanged (Sicamous-PNC
  integration notes, Test).

What the chip keeps from 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's frozen check found no change of ports, pin shapes, pin order, outline or the place of any released cell
(1,616 cells added, none removed, resized or moved). The core clock insertion delay is 1.901, 1.197 and 0.822 ns at slow,
typical and fast, against 1.900, 1.197 and 0.821 ns. Every port's setup and hold slack through the 1.1 timing model is
within 25 ps of the 1.0 model's at the typical and fast corners. At the slow corner four slacks are 25.5 to 29.7 ps away:
``reg_rdata[25]`` setup and hold, ``reg_rdata[29]`` setup and ``pt_out_data[7]`` setup, each slower by that much and
with over 1.6 ns of setup slack left against its budget. A chip timed on the 1.0 models should take the 1.1 models for
these outputs. The 1.0 views stay in ``views/release-1.0/``.

What is new in the views
~~~~~~~~~~~~~~~~~~~~~~~~

The committed views in ``views/`` are those of 1.1. ``build/views/pnc.gds`` is now written by KLayout without time stamps
and each SPEF with a fixed ``*DATE``, so a rebuild gives the same bytes and the checksums of the release record can be
checked. The hand-off SDC check now requires a minimum and a maximum delay on every constrained port.

Not run or open for 1.1
~~~~~~~~~~~~~~~~~~~~~~~

- The four slow-corner port slacks above, over the 25 ps of the boundary.
- Shift-mode hold at the fast corner stays at +0.098 ns at five tester-port ends, under the flow's own 0.1 ns margin,
  because the only repair moves those ports by 37 to 93 ps (``runs/013-port-reference.rst``).
- No metal-only change was tried on the spares.

Release 1.0
-----------

Release 1.0 hands the ``pnc`` block to chip integration: the frozen RTL (RTL freeze at commit bf20878), the layout that
the flow rebuilds from it, the hand-off views and the sign-off of both modes at every corner. The release record
(``runs/011-release.rst``) gives the commit, the two sign-off runs, their times, excerpts of their reports and the
checksums of the views that are not committed. What the chip must provide is in the integration notes (Sicamous-PNC
integration notes).

What is delivered
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
