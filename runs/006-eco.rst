Post-route ECO
==============

The routed layout of the first whole sign-off held 40 ps of hold slack at the fast corner into the trace RAMs
(``u_trace_buf.write_data[46]`` to ``u_trace_ram1`` ``A_DIN[46]``). The flow had repaired hold with a margin of 0.1 ns on
global-route estimates, and detailed routing took 60 ps of it. The flow now has an ECO stage between detailed routing
and fill (``make eco``), which times the routed database on extracted parasitics and repairs it in place, so that the
margin holds on the real wires. ``make signoff`` and CI reach it through the stage chain to GDS.

The stage runs two rounds of ``flow/eco.tcl``, from ``5_2_route.odb`` to ``5_2_eco_1.odb`` and then to ``5_2_eco.odb``,
which fill reads. Each round extracts its input's DEF at both corners as the hand-off views do (1.12 and 0.88 times the
nominal capacitance), times both modes at both corners in one session with each corner's parasitics on that corner
alone, repairs what misses, legalizes only the new and resized cells, reroutes their nets and checks routing, antennas
and router DRC. The second round times the first one's wires, so its figures before are those after the ECO.

Cause and fix
-------------

The router's hold repair also pads ends that meet the margin by a little. With the flow's margin of 0.1 ns it inserted
560 buffers and resized 374 cells for the 92 ends under the margin. Told to leave the other ends alone (the tool option
is kept in ``tools/``), it inserted 26 buffers and resized 68 cells.

In a first version every net of a resized cell was rerouted in full. One of them, a 320 um net into a hold cell of the
``u_resid_ram`` write data, came to run beside the leaf clock net of that SRAM's clock buffer, which gained 3.6 fF and
made the SRAM clock 8 ps later. The worst setup path at slow (``u_resid_ram`` read data) lost those 8 ps. The stage
now keeps the wires of a cell resized where it stands, and the router joins them to the new pins. Nets of new and
moved cells are still rerouted in full. Setup at slow then stays at +0.923 ns in the stage's own timing.

After the first round, one end that the repair had not touched (``u_trace_ram0`` ``A_DIN[3]``) fell from +0.104 to
+0.098 ns, because a sibling branch of its driver's net was rerouted shorter. The second round resized one delay cell
for it (``hold10738``, ``sg13g2_dlygate4sd2_1`` to ``sg13g2_dlygate4sd3_1``).

What the ECO changed
--------------------

The stage's own summary lines (``build/flow/logs/ihp-sg13g2/pnc/base/5_2_eco_1.log`` and ``5_2_eco.log``)::

    eco: 26 cells added (0 of them for hold leftovers), 68 resized, 0 removed, 26 of the resized moved
    eco: 104 nets rerouted in full, 0 antenna repairs
    eco: 0 cells added (0 of them for hold leftovers), 1 resized, 0 removed, 0 of the resized moved
    eco: 0 nets rerouted in full, 0 antenna repairs

The 26 new cells are hold buffers (``hold12486`` to ``hold12511``, 22 ``sg13g2_buf_1`` and 4 delay cells). Of the 68
resized cells, 62 are load, input and hold buffers changed to larger delay cells, and 6 are load buffers made smaller.
Detailed routing bridged 6 antenna violations with jumpers of its own, and ``check_antennas`` then found none. No
unchanged cell moved. The standard-cell area grew by 317 um\ :sup:`2`.

Figures of the stage's own timing, before the first round and after the second (worst of each mode and corner, hold into
the two trace RAMs)::

    eco before: func slow setup +0.923 ns (u_resid_ram.rdata[0]$_DFF_P_/D)
    eco before: func fast hold +0.038 ns (u_est_ram.u_sram/A_DIN[27]), 80 ends under 0.1 ns
    eco before: shift fast hold +0.038 ns (u_est_ram.u_sram/A_DIN[27]), 92 ends under 0.1 ns
    eco before: hold into u_trace_ram1.u_sram +0.040 ns (u_trace_ram1.u_sram/A_DIN[46]) at func fast
    eco before: 0 slew, 0 capacitance, 0 fanout violations
    eco after: func slow setup +0.923 ns (u_resid_ram.rdata[0]$_DFF_P_/D)
    eco after: func fast hold +0.102 ns (u_trace_ram0.u_sram/A_DIN[18]), 0 ends under 0.1 ns
    eco after: shift fast hold +0.101 ns (u_reg_if.wdata_pin[26]$_DFF_P_/D), 0 ends under 0.1 ns
    eco after: hold into u_trace_ram0.u_sram +0.102 ns (u_trace_ram0.u_sram/A_DIN[18]) at func fast
    eco after: hold into u_trace_ram1.u_sram +0.107 ns (u_trace_ram1.u_sram/A_REN) at func fast
    eco after: 0 slew, 0 capacitance, 0 fanout violations

The stage took 80 s at 4 threads (``make eco NUM_CORES=4``), most of it in the four extractions.

Sign-off figures
----------------

The layout was rebuilt from the routed database of the previous build with ``make eco`` and ``make gds views``
(``NUM_CORES=4``) on the flow of commit b932f1e, and checked with
``signoff run signoff/pnc.toml --only slack,electrical,routing,antenna --out build/signoff-eco``::

    PASS  antenna      1 of 1 items passed, 37 s
    PASS  electrical   19 of 19 items passed, 64 s
    PASS  slack        42 of 42 items passed, 64 s
    PASS  routing      6 of 6 items passed, 141 s
    figures: wire_length_um=2.7469e+06 period_ns=8.7 setup_slack_ns=0.92556 hold_slack_ns=0.098077

    slack setup/func/slow_1p08V_125C | 0.92556 ns, u_resid_ram.u_sram/A_DOUT[0] to u_resid_ram.rdata[0]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C | 0.10181 ns, u_out_buf.out_i_wdata[44]$_DFFE_PP0P_/Q to u_out_i_ram.u_sram/A_DIN[44]
    slack hold/shift/fast_1p32V_m40C | 0.098077 ns, reg_wdata[26] to u_reg_if.wdata_pin[26]$_DFF_P_/D
    routing opens | 0 of 51448 signal nets open
    antenna nets | 0 nets break an antenna rule

Before are the figures of the first whole sign-off (``runs/005-first-signoff.rst``), after those of this run:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func
     - slow
     - +0.926 ns
     - +0.926 ns
     - +0.131 ns
     - +0.193 ns
   * - func
     - typical
     - +1.114 ns
     - +1.115 ns
     - +0.107 ns
     - +0.142 ns
   * - func
     - fast
     - +1.146 ns
     - +1.146 ns
     - +0.040 ns
     - +0.102 ns
   * - shift
     - slow
     - +13.344 ns
     - +13.344 ns
     - +0.131 ns
     - +0.193 ns
   * - shift
     - fast
     - +16.607 ns
     - +16.607 ns
     - +0.040 ns
     - +0.098 ns

Into the trace RAMs at fast, the worst hold is now +0.102 ns (``u_trace_ram0`` ``A_DIN[18]``) and +0.107 ns
(``u_trace_ram1`` ``A_REN``) in both modes, and ``A_DIN[46]`` has +0.220 ns. Its setup at slow is +7.28 ns. Slew,
capacitance and fanout stay within their limits, the router's rules and the antenna rules are clean, and no net is
open. The own checks (``make checks``, 106 s) passed on the new layout, each after its bad case, with the same
``core_clk`` skew (0.171 ns) and insertion (1.900 ns) as before.

What was not run or stays weak
------------------------------

- Five tester-port ends of shift mode at fast stay just under the 0.1 ns margin in sign-off: 0.0981 to 0.0996 ns
  (``reg_wdata[26]``, ``reg_wdata[7]``, ``pt_in_data[21]``, ``[39]`` and ``[56]``). The ECO did not touch their
  paths. The stage's timing puts them at 0.100 to 0.101 ns, because its input budgets count from another register near
  the mean clock arrival (``u_sweep_ctrl.record_trace[0][5]``, 1.8 ps later than the sign-off's
  ``u_sweep_ctrl.cap_trace_index[27]``). The stage times both corners in one session, so its reference register can
  also differ from the one that sign-off picks for each corner alone.
- The stage did not extract the second round's resize again. The sign-off run above covers it.
- New and changed nets of shift mode are estimated with the platform's nominal wire values, since the flow's corner
  values name the functional scenes.
- The design and setup repairs of the stage did not run (nothing missed). The delay cells for hold leftovers were tried
  once with the hold repair left out: 92 cells, one for each end under the margin, routed clean. The committed run did
  not need them.
- No whole sign-off was run, so DRC, LVS, power, IR drop, clocks, equivalence and the record are not judged on this
  layout.
