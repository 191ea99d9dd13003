Hand-off views and their checks
===============================

The chip team gets the block as a layout, an abstract, a routed netlist, parasitics and timing models at three corners,
and the constraints of both modes. ``make views`` builds them under ``build/views/`` from the routed layout, whose inputs are
unchanged since commit abf6200. The text views are also committed in ``views/``, and every whole sign-off
compares them with the ones just built. All figures below come from commit 384c4da with ``make views NUM_CORES=4``
(1 minute from an empty views folder, three extractions included) and ``make check-sdc check-model NUM_CORES=4``
(1 minute 20 seconds, both bad cases included).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - layout
     - ``pnc.gds``
     - no
   * - abstract
     - ``pnc.lef``
     - yes
   * - routed netlist, scan and antenna diodes included
     - ``pnc.v``
     - no
   * - parasitics (capacitance factor 1.12, 1.00, 0.88)
     - ``pnc_slow.spef``, ``pnc_typ.spef``, ``pnc_fast.spef``
     - no
   * - timing models, each written with its corner alone
     - ``pnc_slow.lib``, ``pnc_typ.lib``, ``pnc_fast.lib``
     - yes
   * - constraints
     - ``pnc_func.sdc``, ``pnc_shift.sdc``
     - yes

Constraints
-----------

The files in ``constraints/`` source the sign-off's script for their port budgets, which count from the mean clock
arrival at the registers. For the hand-off, each mode's constraints are read on the routed netlist with the parasitics of
all three corners and written out again by the timer. The budgets then stand as plain numbers against one reference
register that is nearest the mean at every corner (``u_trace_ram1.rdata[46]`` in func, ``u_trace_ram1.rdata[41]`` in
shift, one register each for the lane A and lane B scan ports). The driving cells lose the slow library's name, so a
session with any single corner reads them.

The first read of the routed netlist with its parasitics gave 518 warnings: the flow's final netlist leaves out the
150 antenna diodes, which the extracted parasitics connect. ``pnc.v`` is now written from the final database with the
diodes kept, and the same read gives no warning.

``make check-sdc`` reads each hand-off SDC in a fresh timer session with only the kit's typical Liberty, the routed
netlist and the typical parasitics. Both files read cleanly, with every port constrained. The resets are set aside as
bounded by ``set_max_delay``, and ``scan_clk`` in func as a clock pin. Its bad case, a copy of the functional SDC with a
misspelt port, the sign-off's script sourced and the input delays of ``stream_ready`` removed, was reported on all three::

    UNMATCHED line 1442: get_ports reg_wdta[3] matches nothing
    UNKNOWN line 1652: source is no SDC command
    UNCONSTRAINED input stream_ready: no input delay

Timing models
-------------

``make check-model`` times the block's boundary twice at each corner under the functional hand-off SDC: through
``pnc_CORNER.lib`` alone, in a wrapper of one instance whose ports are tied to the model's pins, and through the routed
netlist with that corner's parasitics. Where a budget counts from a reference register, the wrapper gets that register's
clock arrival at the corner as a number, late for the max budgets and early for the min ones. Constraints on inner
cells and pins (the FIFO crossings) are left out of the wrapper. Every port's worst setup and hold slack is compared, 298
ports and 602 rows a corner. The scan inputs are constrained in func, so shift was not needed. The worst of each item,
in ns:

.. list-table::
   :header-rows: 1

   * - item
     - check
     - slow netlist
     - slow model
     - typ netlist
     - typ model
     - fast netlist
     - fast model
     - largest port difference
   * - ``lane_a_rise``
     - setup
     - +1.060
     - +1.060
     - +1.116
     - +1.117
     - +1.147
     - +1.148
     - 1.0 ps
   * - ``lane_a_rise``
     - hold
     - +1.719
     - +1.722
     - +1.733
     - +1.735
     - +1.738
     - +1.738
     - 2.4 ps
   * - ``lane_a_fall``
     - setup
     - +1.085
     - +1.088
     - +1.141
     - +1.143
     - +1.159
     - +1.161
     - 3.2 ps
   * - ``lane_a_fall``
     - hold
     - +1.684
     - +1.685
     - +1.708
     - +1.708
     - +1.723
     - +1.723
     - 0.5 ps
   * - ``lane_b_rise``
     - setup
     - +1.056
     - +1.056
     - +1.114
     - +1.115
     - +1.146
     - +1.147
     - 0.8 ps
   * - ``lane_b_rise``
     - hold
     - +1.717
     - +1.720
     - +1.733
     - +1.734
     - +1.737
     - +1.737
     - 2.6 ps
   * - ``lane_b_fall``
     - setup
     - +1.080
     - +1.083
     - +1.138
     - +1.140
     - +1.157
     - +1.159
     - 3.1 ps
   * - ``lane_b_fall``
     - hold
     - +1.684
     - +1.684
     - +1.708
     - +1.708
     - +1.723
     - +1.723
     - 0.4 ps
   * - ``register_in``
     - setup
     - +2.931
     - +2.929
     - +3.433
     - +3.432
     - +3.701
     - +3.701
     - 13.0 ps
   * - ``register_in``
     - hold
     - +0.256
     - +0.268
     - +0.142
     - +0.151
     - +0.073
     - +0.078
     - 13.7 ps
   * - ``stream_ready``
     - setup
     - +2.174
     - +2.172
     - +3.225
     - +3.225
     - +3.852
     - +3.852
     - 1.1 ps
   * - ``stream_ready``
     - hold
     - +0.415
     - +0.418
     - +0.238
     - +0.242
     - +0.134
     - +0.135
     - 3.8 ps
   * - ``sweep_trig``
     - setup
     - +3.143
     - +3.142
     - +3.535
     - +3.534
     - +3.750
     - +3.751
     - 1.4 ps
   * - ``sweep_trig``
     - hold
     - +0.432
     - +0.435
     - +0.237
     - +0.241
     - +0.126
     - +0.128
     - 4.3 ps
   * - ``pass_in``
     - setup
     - +2.767
     - +2.765
     - +3.119
     - +3.118
     - +3.326
     - +3.327
     - 2.2 ps
   * - ``pass_in``
     - hold
     - +0.320
     - +0.323
     - +0.184
     - +0.188
     - +0.115
     - +0.117
     - 5.3 ps
   * - ``scan_in_lane_a``
     - setup
     - +8.486
     - +8.488
     - +8.835
     - +8.837
     - +9.022
     - +9.023
     - 2.6 ps
   * - ``scan_in_lane_a``
     - hold
     - +0.606
     - +0.607
     - +0.364
     - +0.364
     - +0.226
     - +0.226
     - 0.6 ps
   * - ``scan_in_lane_b``
     - setup
     - +8.224
     - +8.215
     - +8.676
     - +8.669
     - +8.920
     - +8.914
     - 9.2 ps
   * - ``scan_in_lane_b``
     - hold
     - +0.790
     - +0.801
     - +0.477
     - +0.483
     - +0.297
     - +0.304
     - 10.4 ps
   * - ``scan_in_core``
     - setup
     - +3.061
     - +3.060
     - +3.445
     - +3.445
     - +3.672
     - +3.672
     - 2.8 ps
   * - ``scan_in_core``
     - hold
     - +0.333
     - +0.337
     - +0.187
     - +0.192
     - +0.097
     - +0.099
     - 5.8 ps
   * - ``register_out``
     - setup
     - +3.398
     - +3.399
     - +3.866
     - +3.870
     - +4.131
     - +4.132
     - 3.7 ps
   * - ``register_out``
     - hold
     - +0.581
     - +0.580
     - +0.327
     - +0.327
     - +0.189
     - +0.190
     - 3.1 ps
   * - ``stream_out``
     - setup
     - +3.918
     - +3.919
     - +4.335
     - +4.338
     - +4.567
     - +4.567
     - 3.1 ps
   * - ``stream_out``
     - hold
     - +0.521
     - +0.520
     - +0.295
     - +0.296
     - +0.170
     - +0.171
     - 1.3 ps
   * - ``pass_out``
     - setup
     - +3.476
     - +3.476
     - +3.741
     - +3.744
     - +3.886
     - +3.887
     - 3.8 ps
   * - ``pass_out``
     - hold
     - +0.417
     - +0.418
     - +0.235
     - +0.235
     - +0.135
     - +0.136
     - 2.8 ps
   * - ``scan_out_lane_a``
     - setup
     - +8.675
     - +8.676
     - +8.957
     - +8.957
     - +9.117
     - +9.116
     - 1.0 ps
   * - ``scan_out_lane_a``
     - hold
     - +0.580
     - +0.582
     - +0.334
     - +0.335
     - +0.197
     - +0.199
     - 1.9 ps
   * - ``scan_out_lane_b``
     - setup
     - +8.089
     - +8.089
     - +8.607
     - +8.607
     - +8.888
     - +8.887
     - 1.1 ps
   * - ``scan_out_lane_b``
     - hold
     - +1.104
     - +1.106
     - +0.650
     - +0.652
     - +0.401
     - +0.402
     - 2.0 ps
   * - ``scan_out_core``
     - setup
     - +2.902
     - +2.903
     - +3.407
     - +3.411
     - +3.686
     - +3.686
     - 3.3 ps
   * - ``scan_out_core``
     - hold
     - +0.546
     - +0.545
     - +0.303
     - +0.304
     - +0.172
     - +0.173
     - 1.5 ps

The tolerance is 25 ps on every row. Two effects separate the two sides:

- The model's constraint and delay tables are interpolated at the port's slew and load. With ideal ports (no driving
  cell) the two sides agreed within 3.9 ps on every row at slow.
- The driving cell sees the model's input capacitance as one lump, where on the routed netlist it drives the port net's
  wire resistance as well. The register port's nets are the longest (``reg_wdata[1]`` has 0.104 pF of wire), and there
  the model read the data about 13 ps later: 13.0 ps less setup slack and 13.7 ps more hold slack at slow, 10.0 ps more
  hold slack at fast. Any Liberty model of a pin with such a net does the same.

25 ps covers both, with room for the small changes that a layout revision brings. A wrong model moves far more: the
fast model under the slow name failed 589 of the 602 rows at slow, by up to 1.78 ns. Its 13 passing rows are lane
hold rows, whose data and clock paths scale together, so the core clock items are the ones that tell the corners apart.
The typical model without the setup arc of ``lane_b_data[5]`` to the falling lane edge failed on exactly that row::

    FAIL lane_b_fall lane_b_data[5] setup: no path through the model (arc missing), routed slack 1.1405

Whole sign-off
--------------

The committed text views carry a first line with the command that generated them, written by the build rule, so the
committed and rebuilt files are equal. Two builds from scratch gave identical files, and none holds a date or a path.
``signoff run signoff/pnc.toml --only rebuilt --out build/signoff-rebuilt`` passed 6 of 6 items. After a layout change,
``make views update-views`` renews them. No whole sign-off was run.

Not checked
-----------

- The reset inputs are not compared between the model and the netlist. Their bound ignores clock latency, which the
  model's recovery arcs hold inside.
- The models are functional only. Shift timing through a model was not asked for and is not checked.
- The hand-off SDCs were read by this project's timer only. The reference-pin budgets rely on ``-reference_pin`` with
  ``-clock_fall``, which another timer may interpret differently.
- The model's hold slack on the register port is up to 14 ps optimistic against the routed netlist, as derived above.
