Grade pnc133 release 1.4: power by unit, gating trial
=====================================================

Power of 1.3 by unit
--------------------

The 1.3 grade was rebuilt to its release checksum (``498dbe5839e68358``) and its workload power was run again by the
sign-off alone (``--only power``, 53.195 mW as in run 023). ``scripts/power_units.py`` splits the sign-off's instance table by
unit, with the flops whose outputs toggle on fewer than 5% of the core clock's edges (quiet) read from the sign-off's
activity annotation of the same run:

.. code-block:: text

   unit                 flops   flop mW switch mW     quiet  quiet mW
   u_sweep_ctrl          1030      5.73      0.06       954      5.24
   u_mac_array            588      3.47      0.52        36      0.15
   u_reg_if               434      2.50      0.00       434      2.50
   u_rotator              575      2.21      0.10       448      1.52
   u_out_buf              500      1.74      0.02       458      1.57
   u_trace_buf            283      1.40      0.07       215      0.95
   u_pt_pipe              146      1.26      0.15         0      0.00
   u_resid_gen            183      0.97      0.00       182      0.97
   u_kernel_gen            99      0.52      0.00        99      0.52
   total                 6130     23.26      1.09      1893      8.64

The flops' figure is their internal power, nearly all of it at the clock pin. Logic cells of the flat netlist carry no unit
in their names, so their 10.0 mW is not split by unit, and the clock tree's 9.96 mW is one group. A gated flop keeps about
a tenth of its clock-pin power where its gate is shut on most cycles, and each gate draws about a flop's. So the quiet flops
of the seven units of the plan (13.3 mW) could give back about 10 mW less the gates' own power, and those of the four units
that stand behind no unit gate of the RTL (9.2 mW) about 7 mW, with the clock tree's leaf nets behind the gates on top.

Gates from synthesis
--------------------

The grade's synthesis script bars the gate cell and keeps every register with its enable multiplexer. With the gate cell
allowed and clock gating on, the synthesis of the whole block put in no gate: every register was reported with no enable
to take, or with a late or untimed one, under the block's constraints and under plain ones, with the clock multiplexer or a
buffer in its place, and with any unit's sources read as a black box. The same units synthesized alone, with their clock
as a port, were gated (127 gates on 952 bits of ``u_sweep_ctrl``). The 1.4 synthesis therefore builds each gated unit alone
and reads its netlist into the block's synthesis, which builds the logic anew in the block's timing; without that the
units' own logic missed the block's clock by 0.85 ns and the block's synthesis relaxed every path. The gated netlist of the
block was proved equal to the RTL (equivalent, with ``scan_en`` held at 0).

At a power weight of 1 on the choosing run, synthesis put up to 233 bits behind one gate (39 gates in ``u_sweep_ctrl``). At
0.3 it kept to the cap of 8 bits (135 gates on 982 bits), and that weight is used. The four units have 222 gates on 1,598
bits: ``u_sweep_ctrl`` 135, ``u_reg_if`` 49, ``u_resid_gen`` 25 and ``u_kernel_gen`` 13.

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - trial
     - gated units
     - tree behind each gate
     - latest core register, slow, after the tree (estimates)
     - skew, slow
   * - 1.3
     - none
     -
     - 2.215 ns
     - 0.21 ns
   * - 1
     - seven
     - as built, two inverters
     - 2.422 ns
     - 0.25 ns
   * - 2
     - seven
     - none, the gate drives its registers
     - 2.520 ns
     - 0.83 ns
   * - 3
     - four
     - none, the gate drives its registers
     - 2.351 ns
     - 0.63 ns
   * - 4
     - four
     - as built, two inverters
     - 2.258 ns
     - 0.29 ns

With seven units the gates behind the unit gates of ``u_rotator``, ``u_out_buf`` and ``u_trace_buf`` made a second gate level
in those trees, and the tree came 0.16 ns later than with four. The four units of trial 4 are those of release 1.4.

Each small gated tree was two inverters in series, so a gate was clocked two cells before its registers. The tree hook now
rebuilds each one as one buffer for each group of registers within 60 um, driven by the gate. A first version put one
buffer at the centre of all of a gate's registers, which left four clock pins at 162 ps of slew at the typical corner
(limit 150 ps) behind ``u_sweep_ctrl.clockgate$_79``, whose eight registers lie far apart.

Enable slack of the synthesis gates at the slow corner: +0.172 ns after placement (ideal clocks) and +1.049 ns after the
tree, where the gates are clocked about 0.6 ns before their registers (``make gate-enables-133``).

Clock insertion
---------------

The tree builder balances each gate's branch (the gate and its buffer, 0.35 to 0.65 ns at the slow corner) by adding two
inverters to every ungated branch: ungated registers sit eight cells below the trunk's end, against six in 1.3. The routed
insertion is 2.077, 1.326 and 0.907 ns at slow, typical and fast, against 1.2's 1.901, 1.197 and 0.822 ns, 176, 129 and
85 ps over where 25 ps are allowed. A third arrangement kept the gates off the clock while the tree was built over the
registers alone, then hung each gate on a tree net of its registers' polarity whose arrival would bring its registers to
the ungated ones beside them. The nets with that arrival lie four or five levels above the leaves, and the gates' loads
slowed whole subtrees: some ungated registers came 1.2 ns later. That arrangement was dropped.

Not run here: the trial layouts had no sign-off of their own but the runs named above; the per-gate open share is in the
sign-off record of the release.
