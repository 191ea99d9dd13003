Sicamous-PNC integration notes
==============================

``pnc`` is delivered as a hard block for the interrogator chip. It sits between the two ADC pad groups on the south side and
the phase demodulator and host interface to the north, west and east. These notes give what the chip must provide to place,
connect, power, clock and test it. Ports, registers and port timing are in the interface document (Sicamous-PNC interface),
and what each release delivers and left unrun is in the release notes (Sicamous-PNC release notes).

Release 1.5 repairs the reset synchronizers of both grades by a change of their released layouts: ``pnc`` 1.5 is made on the
1.2 layout, and the 133 MHz grade ``pnc133`` 1.5, which takes 1.2's place where the chip runs its core at 7.5 ns, on the
grade's 1.4 layout (next sections). Release 1.2 (commit 226e9fb) is a metal-only change of the 1.1 layout that keeps its
outline, pins, cells, base layers and port timing. The section below gives what moved against 1.1, from the whole sign-off run with ``--record`` at commit
866b5a2 and the own checks on the same layout. The other sections give the 1.0 figures of the release run at commit
6b6bc7f (``runs/011-release.rst``) unless a line names a later release, since neither change moved them beyond the
figures stated there.

Release 1.5
-----------

Release 1.5 synchronizes each reset release once in each domain that it clears (Sicamous-PNC specification, Resets), so a
trigger held across a core reset keeps its windows and sample 0 of a lane is always a sample that the ADC sent. Both grades
take the change on their released final layouts, by a script on the database (``eco/r1_5/reset.tcl``): each lane's
receiver takes the write side's synchronized reset, the receiver's own synchronizer and the buffers that fed only it are
removed, and the read-side synchronizers take the lane reset alone. Fill takes the freed sites, and only the nets whose
pins changed are routed again, with a few neighbours that the router moved. The views are in ``views/`` and
``views/pnc133/``, and those they replace in ``views/release-1.2/`` and ``views/release-1.4/``. Figures come from the
whole sign-off with ``--record`` and the own checks on each layout (``runs/029-release-1-5-reset-repair.rst``).

What stays, at each grade against its released layout: outline, ports, pin shapes and order (the abstract is the same
file), every other cell in its place (sign-off ``frozen``, placement), the port budgets and power feed points, and ``ID``
and ``GRADE``, so the register map does not tell 1.5 from 1.2 or 1.4.

.. list-table::
   :header-rows: 1

   * - item
     - ``pnc`` 1.5 against 1.2
     - ``pnc133`` 1.5 against 1.4
   * - cells removed
     - 6 (four flip-flops, two buffers)
     - 8 (four flip-flops, four buffers)
   * - nets routed again
     - 31, of which 19 changed their pins
     - 27, of which 19 changed their pins
   * - core clock insertion, slow / typical / fast
     - 1.901 / 1.197 / 0.826 ns (1.2: 1.901 / 1.197 / 0.822)
     - 1.902 / 1.206 / 0.822 ns, unchanged
   * - port slacks through the new models against the released ones, largest difference at slow / typical / fast
     - 2.9 / 1.6 / 0.9 ps
     - 9.1 / 5.4 / 3.0 ps (``scan_out[1]`` setup)
   * - lane scan chains (``scan_in[0]``, ``scan_in[1]``)
     - 139 flops each (141)
     - 139 flops each (141)

What changes for the chip:

- The tester's patterns for chains 0 and 1, which are two flops shorter (lengths under Test).
- The hand-off SDCs name other reference registers for the lane B and scan-mode ports, whose mean arrival moved. The
  port delays are the same.
- Reset order: a lane released with the core or after it can lose the windows of a trigger in the first five core
  cycles, as a lane reset does (Sicamous-PNC specification, Resets). A chip that wants a clean first sweep releases the
  lane resets first.

Grade pnc133, release 1.4
-------------------------

Release 1.4 of the grade takes 1.3's place: the same RTL, function, registers, outline, ports, pins, pin order and port
budgets, laid out again with clock gates put in at synthesis so that its workload power is within 1.2's 45.0 mW
(Sicamous-PNC specification, Power of the grade). Its views are in ``views/pnc133/``, and those of the 1.3 grade in
``views/release-1.3/``. Figures come from the whole sign-off with ``--record`` and the own checks on the layout of commit
3a974cd (``runs/027-grade-133-release-1-4-insertion.rst``).

What stays: outline, ports, pin shapes and layers, pin order (sign-off ``frozen`` against the 1.2 final DEF; own check
``check-lef-pins``, 300 pins and 360 shapes equal to the 1.2 abstract), the port budgets, the power feed points, scan
(eight chains shifted at 25 MHz, lengths under Test), ``ID`` and ``GRADE`` as 1.3 reads them, and the core clock insertion
within 25 ps of 1.2's at each corner.

What changes for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - 1.4
     - 1.3
     - 1.2
   * - power, workload at typical
     - 43.84 mW
     - 53.20 mW
     - 45.0 mW
   * - core clock insertion, slow / typical / fast
     - 1.902 / 1.206 / 0.822 ns
     - 1.906 / 1.210 / 0.839 ns
     - 1.901 / 1.197 / 0.822 ns
   * - core clock skew with the SRAM pins, slow / typical / fast
     - 0.404 / 0.265 / 0.197 ns
     - 0.485 / 0.315 / 0.244 ns
     - 0.172 / 0.099 / 0.084 ns
   * - clock gates
     - 222 gates of synthesis (``sg13g2_slgcp_1``, test enable on ``scan_en``) in ``u_sweep_ctrl``, ``u_reg_if``,
       ``u_resid_gen`` and ``u_kernel_gen``, besides the seven unit gates of the RTL
     - the seven unit gates
     - the seven unit gates

The supply needs no change: 1.4 draws less than 1.2 on the workload. On the bench run whose switching chose the gates,
which keeps the estimator busier, the grade draws 46.97 mW (1.3: 56.33 mW). In test, every gate passes the clock while
``scan_en`` is high (its test enable); shift power was not estimated.

The chip must time 1.4 with its own models. The largest port-slack difference of each interface through the 1.4 models
against the 1.2 and the 1.3 models, in ps at slow, typical and fast (``make check-boundary GRADE=133``, and with
``RELEASED_VIEWS=views/release-1.3``):

.. list-table::
   :header-rows: 1

   * - interface
     - against 1.2
     - against 1.3
   * - lane A and B capture (``lane_*_data``)
     - 29 / 14 / 9
     - 28 / 12 / 8
   * - pass-through in / out
     - 109 / 64 / 46 and 323 / 170 / 91
     - 442 / 260 / 171 and 275 / 164 / 103
   * - register port in / out
     - 333 / 148 / 71 and 261 / 147 / 87
     - 412 / 256 / 180 and 424 / 242 / 133
   * - stream out / ``stream_ready``
     - 143 / 78 / 44 and 70 / 78 / 48
     - 177 / 97 / 54 and 83 / 46 / 25
   * - ``sweep_trig``
     - 90 / 39 / 5
     - 101 / 58 / 34
   * - scan in, core / lane A / lane B
     - 90 / 50 / 26, 50 / 24 / 13, 234 / 123 / 63
     - 442 / 251 / 155, 6 / 3 / 1, 181 / 99 / 54
   * - scan out, core / lane A / lane B
     - 313 / 182 / 108, 124 / 70 / 37, 57 / 30 / 10
     - 627 / 368 / 214, 136 / 96 / 76, 38 / 23 / 23

Every port budget is met through the 1.4 layout at every corner (sign-off ``slack``). The lane captures stay within 29 ps
of both released models; the core ports move more, since their paths were placed and repaired again.

Grade pnc133 in the place of release 1.2
----------------------------------------

Release 1.3 adds the grade ``pnc133``, the same block laid out again for a 7.5 ns core clock (133.3 MHz) so the chip can
run 12 kHz pulses (Sicamous-PNC specification, Grade pnc133). Release 1.2 stays as it is, and the chip takes one of the
two. The grade keeps the 1.2 outline, ports, pin positions and pin order, so it drops into the same place and the chip's
wiring to it does not change. Its views are in ``views/pnc133/``: abstract (``pnc.lef``), timing models at three corners
(``pnc_slow.lib``, ``pnc_typ.lib``, ``pnc_fast.lib``) and the hand-off SDCs of both modes at 7.5 ns, with the GDS built by
``make views GRADE=133``. The figures below come from the grade's whole sign-off with ``--record`` at commit e22900c and
its own checks on the same layout (``runs/022-grade-133-closure.rst``, ``runs/023-grade-133-signoff.rst``).

What stays:

- Outline (2,388.96 x 1,194.48 um), ports, pin shapes and layers, pin order (sign-off ``frozen``, 0 changes against the
  1.2 final DEF; own check ``check-lef-pins``, 300 pins and 360 shapes equal to the 1.2 abstract).
- Port budgets, which the interface gives in nanoseconds, and the power feed points on TopMetal1.
- Core clock insertion within 25 ps of 1.2 at each corner, so the chip's tree balances to the same figure.
- Scan: eight chains, shifted at 25 MHz (lengths under Test).

What changes:

.. list-table::
   :header-rows: 1

   * - item
     - ``pnc133``
     - release 1.2
   * - core clock period
     - 7.5 ns
     - 8.7 ns
   * - ``GRADE`` (0x017), read only
     - 1
     - 0
   * - window deadline rate, core cycles per 1,024 samples
     - 2,867
     - 2,473
   * - sweep bound, trigger to last stream word
     - 11,111 cycles (10,981 at the bench's workload)
     - 11,500 cycles (10,605)
   * - trace delay for which the sweep meets its bound, with ``stream_ready`` high and a reference window that ends at
       least 30 samples before the trace window (``REF_DELAY`` + 319 no more than ``TRACE_DELAY`` + 1,024)
     - up to 45 samples
     - up to 380 samples
   * - core clock insertion, slow / typical / fast
     - 1.906 / 1.210 / 0.839 ns
     - 1.901 / 1.197 / 0.822 ns
   * - core clock skew with the SRAM pins, slow / typical / fast
     - 0.485 / 0.315 / 0.244 ns (the three SRAMs with late reads are clocked about 0.35 ns early)
     - 0.172 / 0.099 / 0.084 ns
   * - power, workload at typical
     - 53.2 mW
     - 45.0 mW
   * - spare cells
     - 92 clusters, 736 free, revision 0x03 on its tie cells with spares beside them
     - 95 clusters, 753 free
   * - static IR drop, VDD / VSS
     - 0.14 / 0.09%
     - 0.097 / 0.089%

The chip must time the grade with its own models. Through them, the largest difference of a port slack against the 1.2
models, taken over the ports of each interface, is:

.. list-table::
   :header-rows: 1

   * - interface
     - slow
     - typical
     - fast
   * - lane A and B capture (``lane_*_data``)
     - 33 ps
     - 15 ps
     - 10 ps
   * - pass-through in / out
     - 433 / 212 ps
     - 260 / 116 ps
     - 172 / 56 ps
   * - register port in / out
     - 385 / 393 ps
     - 243 / 225 ps
     - 173 / 118 ps
   * - stream out / ``stream_ready``
     - 135 / 86 ps
     - 77 / 44 ps
     - 49 / 23 ps
   * - ``sweep_trig``
     - 11 ps
     - 25 ps
     - 29 ps
   * - scan in, core / lane A / lane B
     - 352 / 56 / 71 ps
     - 201 / 26 / 36 ps
     - 128 / 14 / 19 ps
   * - scan out, core / lane A / lane B
     - 663 / 258 / 53 ps
     - 388 / 162 / 23 ps
     - 224 / 114 / 14 ps

These come from ``make check-boundary GRADE=133``, which times each port through the 1.2 model and through the grade's
model under the grade's hand-off constraints. The grade's paths behind the core ports are its own (the read-back, the
pass-through stages and the scan order were placed and repaired again), so the differences are listed and not held to a
tolerance. Every port budget is met through the grade's own layout at every corner (sign-off ``slack``). Software
reads ``GRADE`` to choose the deadline rate's expectations and the trace-delay limit, and the tester shifts 960 cycles as
for 1.2.

Release 1.2 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - 1.2
     - 1.1
   * - outline, pins, pin order, cells and their places, base layers
     - unchanged (sign-off, frozen: 0 changes; own mask comparison: base layers identical)
     -
   * - masks
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ
     -
   * - spare cells
     - 7 used (NAND2, inverter, two MUX2, two a21o and a flip-flop of clusters ``x08_y04`` and ``x05_y04``), 753 free
     - 760 free
   * - core clock insertion, slow / typical / fast
     - 1.901 / 1.197 / 0.822 ns
     - 1.901 / 1.197 / 0.822 ns
   * - core clock skew, slow / typical / fast
     - 0.172 / 0.099 / 0.084 ns
     - 0.172 / 0.099 / 0.084 ns
   * - port slacks through the timing model against 1.1
     - within 2.9 ps at slow, 1.7 at typical, 0.9 at fast
     -
   * - lane spread, lane A / B at slow
     - 0.019 / 0.025 ns
     - 0.019 / 0.025 ns
   * - core scan chains
     - the chain of ``scan_in[6]`` one flop longer, with the flag (lengths under Test)
     -
   * - power, workload at typical
     - 45.0 mW
     - 45.0 mW
   * - static IR drop, VDD / VSS
     - 0.097 / 0.089%
     - 0.097 / 0.089%

A chip timed on the 1.1 views may keep them: the 1.2 models (``views/pnc_CORNER.lib``) and SDCs differ from them by the
few picoseconds above. Software reads revision 0x03 in ``ID`` and may use ``STATUS.TRIGGER_DROPPED``, whose bit read 0
in earlier releases. The tester must shift 960 cycles to flush the core chains, as for 1.1.

Release 1.1 against 1.0
-----------------------

Release 1.1 kept the 1.0 outline, pins, pin order and cell places, and moved the core clock insertion by at most 1 ps.
Through its models four slow-corner port slacks were 25.5 to 29.7 ps from the 1.0 models (``reg_rdata[25]`` setup and
hold, ``reg_rdata[29]`` setup and ``pt_out_data[7]`` setup), so a chip timed on the 1.0 models had to take the 1.1 models
for them. Its core chains took the 100 added registers (lengths under Test).

Views
-----

``make views`` builds the hand-off views under ``build/views/`` from the final database. The text views are also committed
in ``views/``, and every whole sign-off checks that the committed ones equal the ones just built.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed in ``views/``
     - how it is made
   * - layout
     - ``pnc.gds``
     - no
     - the flow's merged GDS: cells, SRAMs and fill
   * - abstract
     - ``pnc.lef``
     - yes
     - pins and obstructions on Metal1 to Metal5 and TopMetal1, each layer in use closed over the block
   * - routed netlist
     - ``pnc.v``
     - no
     - from the final database, scan chains and the 150 antenna diodes included
   * - parasitics
     - ``pnc_slow.spef``, ``pnc_typ.spef``, ``pnc_fast.spef``
     - no
     - extracted from the final DEF with the kit's nominal rules, capacitance scaled by 1.12, 1.00 and 0.88
   * - timing models
     - ``pnc_slow.lib``, ``pnc_typ.lib``, ``pnc_fast.lib``
     - yes
     - each written in a session with its corner alone, so the fast model cannot take slow delays
   * - constraints
     - ``pnc_func.sdc``, ``pnc_shift.sdc``
     - yes
     - each mode's constraints read on the routed netlist and written out as plain SDC

The hand-off SDCs need nothing but a timer: the port budgets stand as numbers against one reference register each
(``-reference_pin``), taken nearest the mean clock arrival at the port registers at every corner. ``make check-sdc`` reads
each one in a fresh timer session with only the kit's Liberty, ``pnc.v`` and the typical parasitics, and fails on an
unknown command, an unmatched object or an unconstrained port. ``make check-model`` times every port through each corner's
model alone and through ``pnc.v`` with that corner's parasitics, and the two agree within 25 ps. The register port's model
is up to 14 ps optimistic on hold (its long port nets), which the chip's hold margin must absorb. Both checks were read only
with OpenSTA; another timer's handling of ``-reference_pin`` with ``-clock_fall`` was not tried.

Placement and pins
------------------

The block is 2,388.96 x 1,194.48 um (2.854 mm\ :sup:`2`), long side east-west. Pin positions below are the pin centres
along their edge, from the block's south-west corner, as the abstract gives them.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - position (um)
   * - south
     - ``lane_a_data[5:0]``, ``lane_a_clk``, ``lane_a_rst_n``
     - Metal2
     - x = 103.68 to 137.28, pitch 4.8, clock in the middle of the data pins
   * - south
     - ``scan_en``, ``test_mode``, ``core_clk``, ``scan_clk``, ``core_rst_n``
     - Metal2
     - x = 857.28 to 876.48, pitch 4.8
   * - south
     - ``lane_b_data[5:0]``, ``lane_b_clk``, ``lane_b_rst_n``
     - Metal2
     - x = 1,586.40 to 1,620.00, pitch 4.8
   * - north
     - register port (``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``) and stream
       (``stream_ready``, ``stream_valid``, ``stream_last``, ``stream_data``)
     - Metal2 and Metal4 in turn
     - x = 820.32 to 928.80, pitch 0.96
   * - west
     - ``pt_in_data[71:0]``, ``pt_in_valid``
     - Metal3 and Metal5 in turn
     - y = 762.72 to 853.44, pitch 1.26
   * - east
     - ``pt_out_data[71:0]``, ``pt_out_valid``
     - Metal3 and Metal5 in turn
     - y = 762.72 to 853.44, at the heights of the inputs
   * - east
     - ``sweep_trig``
     - Metal3
     - y = 597.24
   * - west
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal3
     - y = 44.94 to 1,086.96: chains 0 and 1 low beside lane A, chains 2 to 7 each at the middle of its sixth of the core

- Place the lane pads right below their pins: the lane windows are held inside the block, and any skew between a lane's
  clock and data routes on the chip adds to the window directly (see Lane windows).
- The block closes every layer it uses, Metal1 to Metal5 and TopMetal1, over its whole area. A chip signal may cross the
  block only on TopMetal2.

Power
-----

- The supply pins are the TopMetal1 straps (``VDD`` and ``VSS``), upright, 2.2 um wide, at a pitch of 75.6 um. There is no
  ring. The SRAM supplies (``VDD!``, ``VDDARRAY!``) are tied to ``VDD`` inside the block.
- The chip crosses the block with TopMetal2 straps, east-west, and joins every TopMetal1 strap where they cross. The
  block's sign-off feeds each strap at those crossings with VDD and VSS straps at 151.2 um each (two TopMetal1 pitches).
- The block's own static drop is held to 3% of the supply per rail. Its drop comes on top of the chip grid's own, so the
  chip's IR budget must be shared between the two levels.

The block's static drop with sparser chip grids, from the sign-off's own IR check with each feed pattern (runs/010, on the
routed layout before the post-route ECO, which added 26 buffers; power of the workload at 8.7 ns):

.. list-table::
   :header-rows: 1

   * - TopMetal2 feeds
     - VDD drop
     - VSS drop
   * - 151.2 um a net (the sign-off's pattern)
     - 0.097%
     - 0.091%
   * - 302.4 um a net
     - 0.107%
     - 0.091%
   * - 604.8 um a net
     - 0.139%
     - 0.149%
   * - north and south edges only
     - 0.230%
     - 0.189%

Every pattern holds 3%. The sparsest run, feeds along the north and south edges alone, is the sparsest that holds it, at
0.23%. A single edge, feeds at a few points, or another phase of the straps than the sign-off's was not run.

Clocks and resets
-----------------

``core_clk`` (115 MHz) comes from the board oscillator pad. Its tree starts at the die centre. The own clock-tree check
(``make check-clock-tree``, SRAM clock pins included) gives:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, pin to latest register
     - skew
   * - slow (1.08 V, 125 C)
     - 1.900 ns
     - 0.171 ns
   * - typical (1.20 V, 25 C)
     - 1.197 ns
     - 0.099 ns
   * - fast (1.32 V, -40 C)
     - 0.821 ns
     - 0.084 ns

The block's core-clock port budgets count from the clock arrival at its port registers, not from the ``core_clk`` pin.
A neighbour that talks to the register port, the stream, the sweep trigger or the pass-through bus must therefore see its
own clock arrive at the same time as the block's registers: the chip's tree reaches ``core_clk`` at the block's pin about
the insertion delay above ahead of the neighbours' registers, at each corner. Without that, the difference comes off the
neighbours' setup budget (block registers late) or their hold (block registers early). The hand-off SDCs and timing models
carry the tree's own latency, so chip-level timing with them shows it.

``lane_a_clk`` and ``lane_b_clk`` are forwarded by the ADCs with their data and are asynchronous to the core and to each
other. ``scan_clk`` replaces all three in shift, through the clock multiplexers behind the clock pins, when ``test_mode``
is high.

``core_rst_n``, ``lane_a_rst_n`` and ``lane_b_rst_n`` are asserted asynchronously and released inside the block by reset
synchronizers. A reset of one domain alone is allowed at any time. Its effect, and what the host writes again after a core
reset, are given in the specification (Sicamous-PNC specification, Resets).

Lane windows
------------

Each lane's data are center-aligned, valid 1.8 ns before and after each edge at the block pins. The own lane-spread check
(``make check-lane-spread``) times all 12 capture flops of each lane on the routed layout with each corner's parasitics.
The smallest window slack over the flops of a lane is the most skew that the chip's routing between the lane pads and the
block pins may add on top of the ADC's window: as data later than clock against setup, or clock later than data against
hold.

.. list-table::
   :header-rows: 1

   * - corner
     - lane A: data late, clock late
     - lane B: data late, clock late
     - spread inside the block, A / B
   * - slow
     - 1.060, 1.684 ns
     - 1.057, 1.684 ns
     - 0.019 / 0.025 ns
   * - typical
     - 1.116, 1.708 ns
     - 1.115, 1.708 ns
     - 0.018 / 0.021 ns
   * - fast
     - 1.147, 1.723 ns
     - 1.146, 1.723 ns
     - 0.011 / 0.013 ns

So the chip may add up to 1.05 ns of data delay over clock delay, or 1.68 ns of clock over data, on either lane at any
corner. These slacks already hold the 0.6 ns of lane clock uncertainty of the constraints.

Test
----

- Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the west edge. Chain 0 holds the lane A domain,
  chain 1 the lane B domain, and chains 2 to 7 the core, with the lengths below. The lane chains start on falling-edge
  capture flops.
- ``test_mode`` selects ``scan_clk`` for every domain and bypasses the reset synchronizers. It is static and must change
  only with all clocks stopped.
- Shift: ``test_mode`` = 1, ``scan_en`` = 1, ``scan_clk`` at up to 25 MHz (40 ns). The tester drives and samples every
  port half a ``scan_clk`` cycle from the clock; the lane chain inputs count from the falling edge. The resets stay
  released through shift.
- The own scan-shift check (``make scan-shift``) shifts a pattern through every chain of the routed netlist, after a bad
  case with one chain cut. No ATPG was run and no fault coverage is claimed.

Chain lengths of each released layout, in flops, from the scan-shift report of its run record:

.. list-table::
   :header-rows: 1

   * - release
     - chains 0 and 1
     - chains 2 to 7
     - run
   * - 1.0
     - 141, 141
     - 942 or 943
     - 005 (first whole sign-off, on the 1.0 RTL)
   * - 1.1
     - 141, 141
     - 959, 960, 959, 960, 959, 958
     - 015
   * - 1.2
     - 141, 141
     - 959, 960, 959, 960, 960, 958
     - 017
   * - 1.3, ``pnc133``
     - 141, 141
     - 959 or 960
     - 022
   * - 1.4, ``pnc133``
     - 141, 141
     - 959, 959, 960, 959, 959, 960
     - 029 (on the 1.4 layout, rebuilt to its checksum)
   * - 1.5, ``pnc``
     - 139, 139
     - 959, 960, 959, 960, 960, 958
     - 029
   * - 1.5, ``pnc133``
     - 139, 139
     - 959, 959, 960, 959, 959, 960
     - 029

Not run for the release
-----------------------

- The kit's extra DRC rules: the sign-off runs the kit's DRC deck with ``extra_rules = false``. They run on one core and
  had not ended after three hours on this block. The DRC check also leaves out the density rules, and takes the SRAMs
  as the kit's black boxes.
- Glitch power: the power figure comes from a simulation of the workload without cell delays, so glitches are left out.
- The IR drop of the chip's own grid and pads; the block's drop with the chip's grid is only the block's share.
- Timing of the block inside the chip, and another timer than OpenSTA on the hand-off SDCs.
