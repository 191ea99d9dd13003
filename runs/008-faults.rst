Planted faults
==============

The sign-off's faults check had nothing to judge until now, so nothing showed that the checks bite on faults of this
design. We planted six, each where this block can go wrong: the DDR lane capture, the FIFO crossings, the reset
synchronizers, the pass-through bus and the constraints of the lanes and FIFOs. Each is a patch under
``tests/faults``, listed as a ``[[fault]]`` of the sign-off configuration with the check and item that must fail. The
sign-off applies it to a copy of the project and its build, runs the optional build command, and then runs the check
on the copy and on the unchanged project. The fault is caught only when the item fails on the copy and passes without
the patch.

The run was made at commit 3c63ee3 on the layout of the present build::

    signoff run signoff/pnc.toml -j 4 --only faults --out build/signoff-faults

::

    PASS  faults       6 of 6 items passed, 918 s
    SIGNOFF PARTIAL pnc (not signed off): 1 passed; not run: lock, design, bench, ...

Faults and the checks that caught them
--------------------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - what it plants
     - caught by
     - copy's result
   * - ``lane_a_fall_on_rise``
     - bit 2 of lane A's falling-edge capture clocked on the rising edge
     - ``bench:run/test=workload``
     - 7 of 18 items passed
   * - ``passthrough_stage_removed``
     - the east stage of the pass-through bus taken out
     - ``bench:run/test=passthrough``
     - 0 of 12 items passed
   * - ``fifo_a_binary_pointer``
     - FIFO A's write pointer synchronized in binary, compared with the binary read pointer
     - ``crossings:unlisted/func``
     - 4 of 8 items passed
   * - ``lane_b_reset_sync_bypassed``
     - the bypass of lane B's write-side reset synchronizer tied on in every mode
     - ``crossings:reset/core_rst_n``
     - 6 of 8 items passed
   * - ``lane_b_window_widened``
     - lane B's data window widened from 1.8 ns to 2.4 ns on each side of both edges
     - ``sdc:input_delay/func``
     - 22 of 23 items passed
   * - ``fifo_b_words_false_path``
     - FIFO B's words into the core clock under a full false path instead of a bound of one core period
     - ``constrained`` (item ``crossings/func``)
     - 18 of 19 items passed

The unchanged project passed every check that the faults name (bench 18 of 18, crossings 6 of 6, sdc 23 of 23,
constrained 19 of 19). The failing line of each fault, from the run's report::

    lane_a_fall_on_rise | caught by bench:run/test=workload: BENCH FAIL (4 errors), after: ERROR 95634.750 ns,
      cycle 10993: sweep 0: 2048 stream words differ from the model, first word 0 (I[0]) expected ff7c2797 got ff7b1f96
    passthrough_stage_removed | caught by bench:run/test=passthrough: BENCH FAIL (936 errors), after: ERROR 196.450 ns,
      cycle 23: pt_out_valid 1, expected 0
    fifo_a_binary_pointer | caught by crossings:unlisted/func: 4 crossings with no [[crossing]] entry:
      u_fifo_a.wr_bin[3] (lane_a_clk) to u_fifo_a.g_ptr_sync[3].u_wr_ptr_sync.stage1 (core_clk)
    lane_b_reset_sync_bypassed | caught by crossings:reset/core_rst_n: lane_b_rst_n to u_fifo_b.armed: stage 1 of 2
      (u_fifo_b.armed) must feed one flip-flop of its own clock and nothing else, and feeds u_fifo_b.mem[0][0], ...
    lane_b_window_widened | caught by sdc:input_delay/func: lane_b_data[0], lane_b_data[1], lane_b_data[2] and 3 more:
      [2.4, 7.6] ns against the pin edge at slow_1p08V_125C (min at most 1.8, max at least 8.2)
    fifo_b_words_false_path | caught by constrained:crossings/func: lane_b_clk to core_clk: no bound on the paths to
      u_fifo_b.rd_data[0]$_DFFE_PP_/D, u_fifo_b.rd_data[10]$_DFFE_PP_/D and 10 more

Both RTL faults of the lane receiver and the pass-through bus need no build, because the bench reads the sources.
The lane receiver is shared by both lanes, so its patch adds a parameter that only lane A's instance sets, and the FIFO
patch does the same for FIFO A.

The crossing search needs no layout. The two crossing faults resynthesize the patched RTL with ``make synth`` and link
the netlist with ``tests/faults/link_synth.tcl`` in ``openroad``, which writes it where the configuration expects the
routed DEF. Synthesis and the link took 11 seconds in each copy.

Run time
--------

The faults check took 918 s (15 minutes 19 seconds of wall time) at ``-j 4``, with each planted and clean run on one
core. The two constraint faults set that time, because ``sdc`` and ``constrained`` extract parasitics and time the
routed layout in every mode and corner, once on the copy and once on the unchanged project.

.. list-table::
   :header-rows: 1

   * - check
     - faults
     - planted copy
     - unchanged project
   * - bench
     - 2
     - 55 s each
     - 41 s
   * - crossings
     - 2
     - 24 s each, after 11 s of build
     - 36 s
   * - sdc
     - 1
     - 436 s
     - 400 s
   * - constrained
     - 1
     - 436 s
     - 395 s

Weak catches and what went unchecked
------------------------------------

- The binary write pointer of FIFO A is caught only because the crossing now starts at ``u_fifo_a.wr_bin``, which no
  ``[[crossing]]`` entry lists. The crossing search judges structure alone and says so ("Gray coding, pulse widths and
  the data's stability are left to the bench"), and the bench runs without delays, so the FIFO still works. The bench
  passed all 18 items on a copy of abf6200 with this patch applied (``signoff run signoff/pnc.toml -j 4 --only bench
  --out build/signoff-bench`` in that copy). A binary count kept in the registers named
  ``wr_gray`` would therefore pass every check of the sign-off. That case was not planted.
- The crossing faults are searched in the synthesized netlist, not in a routed one. That netlist has no scan chains,
  so the search also takes shift mode, where the lane data reaches the falling-edge capture flops under ``scan_clk``.
  ``unlisted/shift`` fails there with or without a fault, which is why both entries name their item. A fault that
  shows only in shift mode or only after scan insertion is not covered by them.
- The bypassed reset synchronizer is also caught by the bench. The same bench run on a patched copy failed 11 of 18
  items, with the lane B sample indices one off ("reference index 137, but sample 136 was written after the trigger
  cycle").
- The widened lane B window is caught by the comparison of the SDC with the specification's budgets. The slack check
  was not run on it, and it could only show more margin there.
- The false path on FIFO B's words was judged by ``constrained`` alone. The ``exceptions`` check was not run on it.

Release 1.1
-----------

The 1.1 sign-off plants the same six faults in the 1.0 sources and makes the 1.1 sources again from them with the
patches of ``eco/`` (``build = "make eco-sources"``). The crossing faults link the 1.1 synthesis in place of the routed
DEF (``make r11-synth``). The binary write pointer of FIFO A now has a second entry, caught by the bench: the 1.1 testbench
binds a checker into ``async_fifo`` (``tb/pnc_fifo_gray.sv``), which requires at most one changed bit per clock of the
writing domain at the inputs of the pointer synchronizers of both FIFOs, write and read pointers alike, except while a
reset is asserted on either side. A bind names signals inside the design, which the sign-off's own bench may not do
(its design check fails ``bench/inside`` on it), so the checker runs in every one of the twelve bench runs as the
project's own check ``make check-gray``, and the fault entry names that command and its message.

On a copy with the fault, every run stops at about 270 ns, for example in ``workload``::

    FIFO write pointer crossing not Gray coded: the synchronizers' inputs went from 0001 to 0010 in one clock

``make check-gray-bad`` plants the same fault in a copy of the 1.1 RTL on every CI run and must see this message. The
sign-off's own figures for the seven entries are in the release record of 1.1 (``runs/015-release-1-1.rst``).

The crossing entry for this fault still rests on the register name, and the checker sees the pointer only in RTL runs:
in a flat netlist, and in the sign-off's mutant runs, ``async_fifo`` does not exist and the bind comes to nothing.
