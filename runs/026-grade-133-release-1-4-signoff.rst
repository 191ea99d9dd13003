Grade pnc133 release 1.4: layout and sign-off
=============================================

The 1.4 layout of commit d2feddd (four gated units, each small gated tree rebuilt as one buffer where its registers lie
within 60 um, the trunk's head at its place in the ECO) was signed off with ``signoff run signoff/pnc133.toml --record``
and checked with ``make checks GRADE=133``. Its final DEF is built from committed files alone; it was not yet rebuilt
from a clean clone, so no release checksum is recorded.

Power
-----

The workload power at the typical corner is 43.75 mW, under the goal of 45.0 mW (the sign-off's ``goals``). The two
sign-offs' instance tables side by side (``scripts/power_split.py``):

.. code-block:: text

   group                    reference mW    new mW   ratio
   SRAMs                            8.81      8.81   1.000
   clock gates                      0.03      0.62  20.751
   clock tree buffers               9.96      7.91   0.794
   flip-flops and latches          24.35     16.68   0.685
   other logic                     10.04      9.73   0.969
   total                           53.20     43.75   0.823

By unit (``scripts/power_units.py``, flops' internal power, 1.3 then 1.4): ``u_sweep_ctrl`` 5.73 to 0.94 mW with 135 gates
(0.38 mW), ``u_reg_if`` 2.50 to 0.77 mW with 49 gates (0.12 mW), and ``u_resid_gen`` and ``u_kernel_gen`` in the same
way. The other units are unchanged within 0.02 mW. The clock tree's leaf nets behind the gates make most of its 2.05 mW.
5,042 of 6,038 flip-flops have a clock gate on their clock path (83.5%), 1,598 of them behind the gates of synthesis.

Each gate's open share on ``workload``, from the sign-off's activity annotation (``scripts/gate_open_share.py``): the 222
gates of synthesis are open on 10.2% of the core clock's edges on the mean, with a median under 0.1%, and 17 of them are
open on more than half (counters of ``u_sweep_ctrl`` and ``u_reg_if`` that load on nearly every cycle). Glitch power is
not estimated (the sign-off's note).

Timing and clocks
-----------------

The sign-off gave SIGNOFF PASS, 32 passed with levels and record not applicable, the planted faults 13 of 13, and wrote
its figures to ``runs/signoff.csv``. Setup +0.328 ns at the slow corner and hold +0.100 ns, 42 of 42 slack items; clocks
16 of 16; gatesim 24 of
24; ``equiv`` 6 of 6 and ``rtl`` 7 of 7 on the gated netlist; DRC, LVS, antennas and IR clean.

The clock-tree check on the final layout reads skew 0.478, 0.307 and 0.222 ns and insertion 1.968, 1.237 and 0.837 ns at
slow, typical and fast, against 1.2's 1.901, 1.197 and 0.822 ns: 67, 40 and 15 ps over, where 25 ps are allowed. The slow
and typical corners stand open in ``tb/pending``. In the routed layout before the ECO the same tree read 1.950, 1.233 and
0.840 ns with the trunk's head moved as in 1.3; leaving the head in place did not bring it earlier.

The clock-gate check passes: every test enable on ``scan_en``, none of the 1,075 listed registers behind a gate of
synthesis, every gate within 8 bits, and one buffer level behind each gate whose registers lie within 60 um of their
centre. 30 gates, whose registers lie farther apart, keep the tree builder's tree.

Not run: the kit's extra DRC rules and density; a clean-clone rebuild with its checksum; the per-gate open share on
the choosing run, whose power run (``signoff/pnc133_choosing_run.toml``) had not finished when this record was written.
