Metal-only change of release 1.2
================================

Release 1.2 adds the sticky ``STATUS.TRIGGER_DROPPED`` and steps the revision to 0x03 with metal and vias alone, on the
final 1.1 layout after fill. The build first rebuilds 1.1 from the derived 1.1 sources and checks its final DEF against
the 1.1 release checksum (``3d6eb2f4...``). The stage is ``make metal`` (``eco/r1_2/metal.tcl``), and the final report,
parasitics and GDS follow as on the earlier releases.

Nets by function
----------------

The change needs four functions of the released logic: the pulse at which ``TRIG_DROPPED`` counts, a register write to
the full address 0x010 in the acknowledge cycle, ``cmd_wdata[9]``, and a register read of 0x010 in the register cycle.
``eco/r1_2/net_query.py`` simulates every net of the 1.1 netlist over 8,192 patterns of the registers, half of them drawn
around each function's true case, and lists the nets, and the ANDs of two nets, that give each function::

    drop_counted: 2424 of 8192 patterns true; nets [], inverted ['_34961_']
    status_write: 491 of 8192 patterns true; nets [], inverted []
      status_write = _24417_ & _33707_
    status_read: 322 of 8192 patterns true; nets [], inverted []
      status_read = _33707_ & eco11_read_base_net

The clear of bit 8 (``_37346_``, the write AND ``cmd_wdata[8]``) was found as well, which the same simulation expects. No
single net carries the write or the read of 0x010, so each is the AND of two, and the drop pulse exists only inverted.
The script picks, among equal nets, the one whose driver stands nearest the spare that reads it.

Spares and wiring
-----------------

The flag's logic takes the cluster nearest the drivers of its nets, and the read path the nearest other cluster with a
free MUX2 and a21o to ``reg_rdata[9]``::

    metal: flag logic in spare_x08_y04, read data in spare_x05_y04
    metal: clock from clknet_leaf_244_core_clk_tree, its driver 17.0 um away, 7 loads now
    metal: flag into the chain of scan_in[6] (929 flops, the longest 960) between
           u_sweep_ctrl.trig_accepted[8] and u_sweep_ctrl.sweep_ref_min[9], 0.0 um of added wire
    metal: 22 nets to route, 52289 nets held as they stand

The chain walk of that run went six buffers or inverters deep and lost the chain of ``scan_in[6]`` after 929 of its 959
flops, at a link that passes seven (``u_rotator.g_core[0].step[0]`` to ``x[36]``). The walk now goes ten deep and counts
959. The chosen link is the same: its added wire was already zero, the least possible, and the 30 links that the walk had
missed come after it in the chain. The chain is 960 flops long with the flag, as long as the longest.

The flag's reset is ``net7512``, the reset leaf of its nearest core registers (``TRIG_ACCEPTED`` bits 8 and 9 among
them), after the test-mode bypass. Its scan enable is the nearest scan-enable leaf with room. Twenty-nine pins changed their
nets: 25 pins of the seven spares, the D of ``reg_rdata[9]``, the SCD of the next flop of the chain, and the outputs of
the two revision tie cells of bit 0.

Routing with the rest held
--------------------------

In 1.1 the router moved 1,216 nets besides the 204 that the change touched. Here the stage reads the 1.1 final DEF,
makes every net whose pins did not change a special net, with its wires and vias as special shapes, and routes the 22
changed nets alone. Their wiring is then spliced into the released DEF (``eco/r1_2/splice_def.py``), which stops if the
components, pins or any unchanged net would differ. Global route gave 2,988 um, detailed routing 2,404 um and 231 vias
with no violation and no antenna violation, in 12 s on 8 threads.

A first attempt wrote the held nets back as special wires, which fails on pin patches of odd width (ODB-0465). Growing
them by one unit gave 27,414 routing violations against the grown shapes, so the held nets now leave the routed DEF
without wires, and the splice takes theirs from the released DEF.

Against the 1.1 final DEF, 15 released nets and 7 added ones differ, all 22 of them changed nets, and no other net. The
components, pins, special nets and vias are the same text. Only the order of the group members differs, as the DEF is
written again from the database.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func, slow
     - +0.925 ns
     - +0.925 ns
   * - hold, worst of both modes, fast
     - +0.098 ns (shift, tester ports)
     - +0.099 ns (the same ends)
   * - core clock insertion slow / typ / fast
     - 1.901 / 1.197 / 0.822 ns
     - 1.901 / 1.197 / 0.822 ns
   * - port slacks against the 1.1 model
     -
     - within 2.9 ps (``reg_rdata`` setup, slow), 1.7 ps typ, 0.9 ps fast
   * - frozen: ports, pins, pin order, outline, base layers
     -
     - 0 changes
   * - frozen: cells added, removed, resized, moved
     - 1,616, 0, 0, 0 (against 1.0)
     - 1, 1, 0, 0
   * - nets rerouted
     - 1,420
     - 22

The sign-off counts one cell added and one removed. A copy of the 1.1 DEF with only revision bit 0 moved from its tie-low
cell to its tie-high spare gave the same two counts, with no net rerouted: the sign-off counts the spare tie that now
drives a net as added and the tie that no longer does as removed. Both stand where 1.1 placed them, and ``base_layers``
finds no change in any cell or its place, fill included.

Checked by the equivalence tool before the sign-off, with the script that ``make equiv-routed`` runs, on the routed 1.2
netlist against a copy of the 1.2 RTL made before it was committed: EQUIVALENT (registers free, ``scan_en`` held at 0).
CI runs ``make equiv-routed`` on the committed RTL, and passed it at 226e9fb.

Not tried: any timing or antenna repair, since none was needed.
