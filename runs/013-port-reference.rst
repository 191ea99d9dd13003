Shift-mode hold at the tester ports
===================================

Release 1.0 left five tester-port ends in shift mode at the fast corner under the flow's own hold margin of 0.1 ns,
though met: ``reg_wdata[26]`` into ``u_reg_if.wdata_pin[26]`` at +0.098 ns and four more between +0.098 and +0.0996 ns.
The post-route ECO had judged them at about +0.101 ns and left them. We looked for the cause and tried a fix on a copy
of the 1.0 layout, in a branch that was not merged.

Cause
-----

The port budgets count from the mean clock arrival through the sign-off's ``at_mean_arrival``, which names the register
nearest the mean as ``-reference_pin``. The sign-off reads each mode's constraints with one corner loaded, the ECO
session with the slow and fast corners together. The picks, from the sign-off's recorded constraints (a scratch run of
``--only slack`` with the 1.0 design) and from a router session set up as the ECO's:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - sign-off
     - ECO session
   * - ``scan_clk``, fast
     - ``u_sweep_ctrl.cap_trace_index[27]``
     - ``u_trace_ram1.rdata[41]``
   * - ``scan_clk``, slow
     - ``u_hilbert.window[17][5]``
     - ``u_trace_ram1.rdata[41]``
   * - ``core_clk``, fast
     - ``u_trace_buf.window_q[3]``
     - ``u_trace_ram1.rdata[43]``
   * - ``core_clk``, slow
     - ``u_rotator.hold_q[49]``
     - ``u_trace_ram1.rdata[43]``

At ``wdata_pin[26]`` the ECO saw +0.1010 ns and the sign-off +0.0981 ns. About 1.2 ps of the 2.9 ps comes from the
reference register, which reaches its clock 1.1 ps later than the sign-off's. The other 1.7 ps is the router's own delay
calculation: with the same register, layout and parasitics the router gives +0.0998 ns where OpenROAD gives +0.0981 ns,
most of it on ``core_clk_trunk_buf_0`` (63.5 against 61.9 ps). The 1.0 run record's name for the ECO's register
(``record_trace[0][5]``) was the router's pick with the fast corner loaded alone.

Fix tried
---------

The ECO got one timing mode for each mode and corner, each reading constraints written by OpenROAD with that corner
alone, so every corner's budgets counted from the sign-off's register. On a copy of the 1.0 layout:

.. list-table::
   :header-rows: 1

   * - end, shift, fast
     - 1.0
     - with the fix
   * - ``wdata_pin[26]``
     - +0.0981 ns
     - +0.1349 ns
   * - ``pt_stage1_data[21]``
     - +0.0984 ns
     - +0.1342 ns
   * - ``pt_stage1_data[39]``
     - +0.0990 ns
     - +0.0990 ns
   * - ``pt_stage1_data[56]``
     - +0.0996 ns
     - +0.0996 ns
   * - ``wdata_pin[7]``
     - +0.0996 ns
     - +0.0996 ns

Two ends were repaired by a larger delay cell at their port, and three stayed under the margin, because the router's
delay gap on the clock trunk still showed them over it. The repair also added 13 buffers on pass-through outputs, where
the router checks output hold against the reference register's late arrival and OpenROAD against its early one. The
functional port timing then moved far past the 25 ps that release 1.1 allows at the boundary (OpenROAD on each layout's
parasitics):

.. list-table::
   :header-rows: 1

   * - group
     - slow: setup / hold
     - fast: setup / hold
   * - ``pt_out_data``
     - -204.7 / +171.7 ps
     - -70.7 / +60.2 ps
   * - ``pt_out_valid``
     - -152.9 / +130.3 ps
     - -54.4 / +47.4 ps
   * - ``reg_wdata[26]``
     - -93.2 / +77.9 ps
     - -42.7 / +36.9 ps
   * - ``pt_in_data[21]``
     - -90.8 / +76.2 ps
     - -41.9 / +35.8 ps

The smallest step that the hold repair has at a port adds 37 ps of hold at fast and 78 ps at slow. The remaining ends
need 0.4 to 1 ps.

Decision
--------

Release 1.1 keeps the 1.0 boundary, so the fix was not taken into the flow. The tester-port ends stay at +0.098 ns in
shift mode at fast, met with 98 ps but 2 ps under the flow's own margin. The post-route ECO of 1.1 edited nothing at these
ports (``runs/012-functional-eco.rst``). A later release that may move the boundary can raise them by one delay-cell
step. Not run: a per-port table of shift mode, and a whole sign-off on the copy.
