Sicamous-PNC specification
==========================

Sicamous-PNC is the frequency-sweep phase-noise compensator of a chirped-pulse phase-OTDR interrogator. It sits between the
two ADC pad groups and the phase demodulator. For every sweep it captures a 1,024-sample measurement trace on lane A and a
reference window on lane B, estimates the sweep phase from the reference, builds a 32-tap complex replica from that estimate,
compresses the trace against the replica, removes each range bin's residual phase and streams I and Q out.

The block is one flat IHP SG13G2 level named ``pnc`` (top module ``pnc``) with seven SRAMs and about 41,400 logic cells at
four MAC lanes (see Size below). The core clock runs at 115 MHz. A faster grade, ``pnc133``, runs the same design at
133.3 MHz (see Grade pnc133 below). What is seen at the ports and registers is specified in the interface document
(Sicamous-PNC interface), and the faults found in the plan are in the design review table (Sicamous-PNC design review).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - source
     - uncertainty (hold, setup)
   * - ``core_clk``
     - ``core_clk``
     - 8.7 ns
     - board oscillator pad
     - 0.05, 0.261 ns
   * - ``lane_a_clk``
     - ``lane_a_clk``
     - 20 ns
     - forwarded by the measurement ADC
     - 0.05, 0.6 ns
   * - ``lane_b_clk``
     - ``lane_b_clk``
     - 20 ns
     - forwarded by the reference ADC
     - 0.05, 0.6 ns
   * - ``scan_clk``
     - ``scan_clk``
     - 40 ns
     - tester
     - 0.05, 1.2 ns

The setup uncertainty is 3% of each period. The three functional clocks are asynchronous to each other. Only the two
asynchronous FIFOs and the reset synchronizers cross between them, and no counter or status bit crosses any other way.

Each functional clock passes a clock multiplexer (``clock_mux``) right behind its pin. ``test_mode`` selects ``scan_clk`` for
all three, so the tree below each multiplexer is the same in both modes.

The block has two modes:

- ``func``: ``test_mode`` = 0 and ``scan_en`` = 0. All three functional clocks run.
- ``shift``: ``test_mode`` = 1 and ``scan_en`` = 1. Only ``scan_clk`` runs.

``test_mode`` is static and changes only with the clocks stopped.

Resets
~~~~~~

``core_rst_n``, ``lane_a_rst_n`` and ``lane_b_rst_n`` are active low and asserted asynchronously. Each release is taken through
exactly one reset synchronizer (``reset_sync``, two flops) in every domain whose flops it clears, so no reset is released on a
foreign clock. Two synchronizers of one release in one domain can take it at different edges (one of them metastable, or
their wiring skewed), which would hold part of the domain in reset a cycle longer than the rest. With ``test_mode`` = 1 the
synchronizers are bypassed and the pins control the flops directly.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - input
     - clock
     - clears
   * - ``u_core_rst_sync``
     - ``core_rst_n``
     - ``core_clk``
     - the core, including both FIFO read sides
   * - ``u_lane_a_wr_rst_sync``
     - ``lane_a_rst_n`` and ``core_rst_n``
     - ``lane_a_clk``
     - lane A receiver's sample register and FIFO A write side
   * - ``u_lane_a_rd_rst_sync``
     - ``lane_a_rst_n``
     - ``core_clk``
     - lane A clear (below)
   * - lane B alike
     -
     -
     - two more synchronizers

The lane A clear is the output of ``u_lane_a_rd_rst_sync`` taken through two more core flops (``u_lane_a_clear_sync``). It is a
synchronous clear of the FIFO A read pointer, the lane A sample count and the lane A window, so a lane reset never clears a
core flop in mid-cycle. Running core logic therefore never samples a half-cleared count or pointer. Only a lane reset raises
the clear, since the core reset clears the FIFO read side itself. The clear lasts until the fourth rising ``core_clk`` edge
after ``lane_a_rst_n`` rises (one edge more when the release lies near an edge). A window is lost when the clear is high in a
cycle after its trigger cycle, so a trigger whose trigger cycle ends before that edge loses its lane A window. This holds
for a lane released with the core or after it too, so a clean first sweep needs the lanes released first, or a trigger
five core cycles after the last release.

A reset of one domain alone does the following.

- ``core_rst_n``: the core, both FIFOs and the lane receivers' sample registers are cleared. The capture flops keep
  capturing, and nothing changes at the ports, since the FIFO write sides are in reset at the same time. Every sweep in
  flight is lost without output, the register file returns to its reset values, the stream and the pass-through bus are
  emptied. A core reset can change one word of the kernel store, so the host writes its nominal kernel again after a
  core reset, with the registers.
- ``lane_a_rst_n``: the lane A receiver's sample register and both sides of FIFO A are cleared. An open trace window
  closes as lost when the lane A clear is seen (see Windows). Sweeps in compression or in the stream are not affected.
- ``lane_b_rst_n``: the same for lane B and the reference window.

No port accepts a transfer while the logic behind it is in reset. While the core is in reset, ``reg_ack``, ``stream_valid`` and
``pt_out_valid`` stay low and ``sweep_trig`` and ``pt_in_valid`` are ignored. While a lane or its FIFO is in reset, its samples
are ignored. The core leaves reset on the second rising ``core_clk`` edge after ``core_rst_n`` rises (the third when the
release lies near an edge), and every port input is sampled normally from the edge after that. A register request that is
held high across the release is served once the core is out of reset.

Data formats
------------

Every ADC sample is a 12-bit two's complement number. A phase is an unsigned fraction of a turn: a 16-bit phase counts in
units of 2\ :sup:`-16` turn and a 32-bit phase in units of 2\ :sup:`-32` turn. ``>>>`` is an arithmetic shift right (rounding
toward minus infinity), and every sum or product is taken at full precision and then reduced to the stated width by keeping
its low bits (modulo arithmetic).

Lane receivers and FIFOs
------------------------

Each lane carries one sample per lane clock period on six pins, center-aligned and double data rate. On the rising lane clock
edge the pins carry sample bits [11:6], on the following falling edge bits [5:0].

- Six rising-edge flops capture the high half and six falling-edge flops (on the inverted clock) capture the low half. The
  capture flops have no reset.
- On the next rising edge the two halves are registered together as one sample.
- The FIFO write side writes one sample on every rising edge while it is out of reset and armed. It arms on the first rising
  edge after its reset synchronizer releases, and writes from the edge after that.

As a result, sample 0 of a lane (the first sample written after the write side leaves reset) is the sample whose high half is
on the pins at the second rising lane clock edge after the write side's reset input (``lane_x_rst_n`` and ``core_rst_n``) rises.
This holds when the release lies at least 1 ns from a rising lane clock edge. Closer to an edge the synchronizer may take one
period more.

Each FIFO holds 8 samples of 12 bits, with Gray-coded pointers that cross through ``sync_2ff`` wrappers. The write side drops a
sample when the FIFO is full. That does not happen in operation, because the core pops every sample as soon as the synchronized
write pointer shows it.

The core side pops each sample as it arrives and counts the pops of each lane. The count is 32 bits wide, wraps, and restarts
at 0 with the lane's read side (a core reset or a lane reset), so the count value of a sample equals its lane sample number.
A sample that the read side popped up to one cycle before the lane clear is seen is discarded, so no sample that predates a
lane reset reaches a window after it.

Sweeps
------

Trigger
~~~~~~~

A sweep starts on a rising edge of ``sweep_trig`` as sampled by ``core_clk`` (the level before the first sample after reset is
taken as low). The edge at which the pin register first holds the high level is the trigger's sampling edge, and the cycle
after it is the trigger cycle. A trigger is dropped, and counted in ``TRIG_DROPPED``, when any of these holds in its trigger
cycle:

- the trace window or the reference window of the previous sweep is open,
- the estimator of the previous sweep is busy (from its reference window opening until its residual table is written),
- no trace bank is free (the bank of sweep *m* is free once the compression of sweep *m* - 2 has ended).

Otherwise it is accepted and counted in ``TRIG_ACCEPTED``, and the sweep takes the next sweep number. Either count steps at
the edge that ends the trigger cycle. Sweep numbers are 16 bits and start at 0 after a core reset. Sweep *m* uses trace
bank *m* mod 2 and generated kernel slot 1 + (*m* mod 2).

``TRIG_DROPPED`` is a 16-bit count that wraps, so a host that polls it sees a drop only by comparing two reads. The sticky
flag ``STATUS.TRIGGER_DROPPED`` (bit 9, from release 1.2) tells it without a comparison:

- It is set at the edge that ends a dropped trigger's trigger cycle, the edge at which ``TRIG_DROPPED`` counts the drop. A
  read returns ``STATUS`` as it stands in the cycle before ``reg_ack``, so a read shows a drop counted at or before the
  edge that starts that cycle, and a drop counted later shows at the next read.
- A register write to ``STATUS`` with bit 9 of the write data at 1 clears it, at the edge that ends the write's acknowledge
  cycle, where every register write lands. If a drop is counted at that same edge, the flag stays set, so no drop is lost.
  A write with bit 9 at 0 leaves it as it is. Bit 8 (``KERNEL_WRITE_DROPPED``) is cleared by bit 8 alone, as before, and
  the other bits of ``STATUS`` ignore writes.
- A core reset clears it, as it clears ``TRIG_DROPPED``. It is a core register like any other: reset through the core's
  reset synchronizer, or straight from ``core_rst_n`` in test mode, and a scan flop of a core chain.
- A read of ``STATUS`` does not clear the flag. A drop counted between a read and a clear that lands later is cleared
  with the flag and shows only in ``TRIG_DROPPED``, so a host that must see every drop reads ``TRIG_DROPPED`` after its
  clear has been acknowledged.

Windows
~~~~~~~

Both windows open in the trigger cycle. The trace window skips the first ``TRACE_DELAY`` lane A samples popped after the
trigger cycle and takes the next 1,024. The reference window skips ``REF_DELAY`` lane B samples and takes the next 289, which
are 256 estimate points plus 30 samples of Hilbert filter span and 3 of deskew span. The lane sample count of the first sample
of each window is latched as the sweep's first trace index and first reference index, so the first trace index is
``LANE_A_COUNT`` as it stands in the cycle after the trigger cycle, plus ``TRACE_DELAY``, and the first reference index is
``LANE_B_COUNT`` as it stands in that cycle, plus ``REF_DELAY``. A window that takes no sample latches 0.

A window closes when it is full, or as lost in any of these cases:

- the lane's clear is high in a cycle after the trigger cycle (a lane reset, see Resets),
- no sample of that lane arrives for 8 consecutive core cycles while the window is open,
- the window's deadline passes. The deadline counts core cycles from the trigger cycle and is
  ``floor((delay + length) x R / 1024)``. The rate *R* is the grade's, as in Grade pnc133 below: 2,473 at 115 MHz, 5% over
  2.3 core cycles a sample (2.415), and 2,867 at 133.3 MHz, 5% over the 2.67 core cycles of the lane's 20 ns (2.800).

The gap rule applies only once the lane has delivered a sample since its read side left reset. A window that opens
earlier, for a trigger right after a core or lane reset, waits for sample 0 and is judged by its deadline alone, so it
starts with that lane's sample ``delay`` (``TRACE_DELAY`` or ``REF_DELAY``).

A lost window is completed with zeros: every trace sample from the loss to 1,023 is taken as zero, and a short reference
selects the nominal kernel (see Fallback). In the trace bank the word with the last sample taken reads zero after it, and
later words keep their earlier content. The sweep's status names the lane (``TRACE_LOST`` or ``REF_LOST``), and a later lane
reset does not clear that flag. A sweep with a lost window still produces all its 2,048 stream words.

Sweep record and status
~~~~~~~~~~~~~~~~~~~~~~~

Each sweep carries its own record through capture, compression and the stream: sweep number, first trace index, first
reference index, the flags ``TRACE_LOST``, ``REF_LOST``, ``REF_LOW``, ``FORCED`` and ``FALLBACK``, and the kernel slot used. When
the last stream word of a sweep is accepted, its record is published in ``LAST_SWEEP``, ``LAST_TRACE_INDEX`` and
``LAST_REF_INDEX``, and it stays there until the next sweep's last word is accepted.

The block also measures how long each sweep takes, so the host can see its margin to the whole-sweep bound in operation
(11,500 cycles, and 11,111 at ``pnc133``). Let *E*\ :sub:`0` be a sweep's trigger sampling edge and *E*\ :sub:`n` the rising edge at which its last
stream word is transferred (``stream_valid`` and ``stream_ready`` high in the cycle before it). The sweep's time is *n*,
saturated at 65,535. Only accepted triggers are timed. The stream's skid buffer registers the transfer, so the record is
published at *E*\ :sub:`n+1`, and at that same edge ``SWEEP_CYCLES`` bits [15:0] take the sweep's time and bits [31:16]
take the larger of their old value and the new time. Bits [31:16] therefore hold the longest published time since the core
reset. Both fields reset to 0. A dropped trigger, and a sweep lost to a core reset, publish nothing. A lane reset does not
stop the count, since its sweep still produces all its words.

Each sweep in flight has its own saturating counter, which holds 1 after *E*\ :sub:`1` (the end of the trigger cycle)
and *k* after *E*\ :sub:`k`, so it holds *n* in the cycle of publication. A sweep is in flight from its trigger cycle until
it is published. With the stream stalled, at most four sweeps are in flight: sweep *m* - 1 with its last words in the skid
buffer, *m* in the output SRAMs, *m* + 1 in compression and holding a bank, and *m* + 2 captured and holding the other
bank. Sweep *m* + 3 is dropped by the bank rule until the compression of *m* + 1 ends, which needs the drain to have read
nearly all of *m*, so *m* - 1 is published by then. Four counters, selected by the low two bits of the sweep number, are
therefore enough, and none is reused while its sweep is in flight.

Estimator
---------

The estimator takes the 289 reference samples *r*\ [0..288] of a sweep through ``hilbert``, ``cordic`` (vectoring) and
``phase_track``, and writes 256 sweep-phase points into the estimate SRAM. The arithmetic below is exact and is followed bit
for bit by the reference model.

Hilbert filter
~~~~~~~~~~~~~~

For *j* = 0 to 258 the analytic sample *a*\ [*j*] has the center *c* = *j* + 15 and

- *I*\ [*j*] = *r*\ [*c*] (12 bits, sign-extended),
- *Q*\ [*j*] = (sum over *m* = 1, 3, ..., 15 of *C*\ :sub:`m` x (*r*\ [*c* - *m*] - *r*\ [*c* + *m*])) >>> 12.

.. list-table::
   :header-rows: 1

   * - *m*
     - 1
     - 3
     - 5
     - 7
     - 9
     - 11
     - 13
     - 15
   * - *C*\ :sub:`m`
     - 2567
     - 753
     - 348
     - 165
     - 72
     - 26
     - 7
     - 1

The coefficients are 4096 x 2/(pi *m*) with a 33-point Blackman window, rounded. The filter's gain is within 0.1% of one from
0.1 to 0.4 of the sample rate. *Q* fits in 13 bits, and both are passed to the CORDIC as 14-bit numbers, sign-extended to
18 bits.

CORDIC
~~~~~~

One CORDIC (``cordic``) serves vectoring for the estimator and rotation for the kernel generator. It runs 16 iterations, two in
each of 8 pipeline stages, on 18-bit *x* and *y* and a 20-bit angle *z* (2\ :sup:`20` units a turn). The arctangent table is
*A*\ [*i*] = round(2\ :sup:`20` x atan(2\ :sup:`-i`)/(2 pi)):

131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.

Vectoring takes (*x*, *y*) and returns the angle and magnitude:

1. If *x* < 0, set *x* = -*x*, *y* = -*y* and *z* = 2\ :sup:`19`, else *z* = 0.
2. For *i* = 0 to 15: if *y* >= 0, then *x*, *y*, *z* become *x* + (*y* >>> *i*), *y* - (*x* >>> *i*), *z* + *A*\ [*i*],
   else *x* - (*y* >>> *i*), *y* + (*x* >>> *i*), *z* - *A*\ [*i*]. All three update from the old values.
3. The angle is *z*\ [19:4] (16 bits) and the magnitude is the final *x* (18 bits).

Rotation takes (*x*, *y*) and a 16-bit angle and turns the vector by that angle:

1. *z* = angle x 16. If *z*\ [19:18] is 01 or 10, set *x* = -*x*, *y* = -*y* and *z* = *z* - 2\ :sup:`19` (mod 2\ :sup:`20`).
2. For *i* = 0 to 15: if *z* >= 0 as a signed 20-bit number, then *x*, *y*, *z* become *x* - (*y* >>> *i*),
   *y* + (*x* >>> *i*), *z* - *A*\ [*i*], else *x* + (*y* >>> *i*), *y* - (*x* >>> *i*), *z* + *A*\ [*i*].
3. The result is the final *x* and *y*.

Both modes grow the vector by *K* = 1.64676.

Phase tracking
~~~~~~~~~~~~~~

For each analytic sample the CORDIC gives the beat phase *p*\ [*j*] (16 bits) and magnitude *M*\ [*j*].
``phase_track`` unwraps the beat phase, removes the deskew, and integrates it to the sweep phase.

- Unwrap: *u*\ [0] = *p*\ [0] sign-extended to 24 bits. For *j* >= 1, *d*\ [*j*] = *p*\ [*j*] - *p*\ [*j* - 1] taken as a
  signed 16-bit number, and *u*\ [*j*] = *u*\ [*j* - 1] + *d*\ [*j*] (24 bits).
- Deskew: for *j* >= 3, with *u* taken as signed, *v*\ [*j*] = (*c0* x *u*\ [*j*] + *c1* x *u*\ [*j* - 1] + *c2* x *u*\ [*j* - 2] + *c3* x *u*\ [*j* - 3])
  >>> 6, kept to 24 bits. The coefficients are signed 8-bit fields of ``DESKEW`` (reset value 64, 0, 0, 0, the identity).
- Integration: *s*\ [-1] = 0, and for *k* = 0 to 255,
  *s*\ [*k*] = *s*\ [*k* - 1] + ((*v*\ [*k* + 3] x ``GAIN``) mod 2\ :sup:`24`) x 256 (32 bits). ``GAIN`` is unsigned 8.8
  (reset value 256, a gain of one).
- Estimate word *k* = *s*\ [*k*].

Because the deskew filter is linear, integration after it is what turns a constant beat into a quadratic sweep phase. A
constant beat of *f* cycles a sample gives *s*\ [*k*] rising as *k*\ :sup:`2`.

The reference is weak when more than ``REF_LOW_LIMIT`` of the 259 magnitudes *M*\ [*j*] are below ``REF_MIN``. The sweep's
``REF_LOW`` flag is then set. ``REF_LOW`` of a sweep whose reference was lost is not specified.

Fallback
~~~~~~~~

A sweep falls back to the nominal kernel and a zero residual phase when its reference is lost (``REF_LOST``), weak
(``REF_LOW``), or ``CTRL.FORCE_NOMINAL`` is set when its reference window opens (``FORCED``). Its ``FALLBACK`` flag is set. No
kernel is generated for it, and its residual table is written with zeros. After a lost reference the content of the
estimate SRAM is not specified.

Kernel store
------------

The kernel store (256 x 32, two ports) holds eight slots of 32 taps. Tap *k* of slot *S* is at address 32 *S* + *k*, with the
16-bit I part in bits [15:0] and the 16-bit Q part in bits [31:16]. Slots 1 and 2 take the generated kernels alternately,
sweep *m*'s in slot 1 + (*m* mod 2). Slot 0 or any of slots 3 to 7 can be the nominal kernel, chosen by
``CTRL.NOMINAL_SLOT`` (reset value 0). A write of 1 or 2 to that field keeps its previous value, because a fallback
compression on a generated slot could meet the next kernel's writes. Port A serves ``kernel_gen`` and the host, port B the
MAC array alone.

- ``kernel_gen`` rotates 32 estimate points into the sweep's slot. Tap *k* is the rotation of (19000, 0) by the angle
  -(*s*\ [(``KERNEL_OFFSET`` + *k*) mod 256] >> 16) mod 2\ :sup:`16`, so tap *k* is about 31,290 x exp(-j 2 pi *s*/2\ :sup:`32`).
- The active nominal slot follows ``CTRL.NOMINAL_SLOT`` whenever no compression is running, and ``STATUS.NOMINAL_ACTIVE``
  shows it. A compression latches the slot that it reads when it starts.
- A host write to the slot that a running compression reads is acknowledged but not written, and sets the sticky
  ``STATUS.KERNEL_WRITE_DROPPED``. To change the nominal kernel, the host writes a spare slot and then points
  ``CTRL.NOMINAL_SLOT`` at it.

Residual phase
--------------

``resid_gen`` writes 1,024 residual phases, two to a word of the residual SRAM (512 x 32). Word *w* holds bin 2 *w* in bits
[15:0] and bin 2 *w* + 1 in bits [31:16]. With the nominal sweep phase *P*\ [0] = 0, *V*\ [0] = ``NOM_RATE``,
*P*\ [*k* + 1] = *P*\ [*k*] + *V*\ [*k*] and *V*\ [*k* + 1] = *V*\ [*k*] + ``NOM_CURVE`` (all 32 bits), the residual phase of bin *n* is

   *q*\ [*n*] = ((*s*\ [*n* >> 2] - *P*\ [*n* >> 2]) mod 2\ :sup:`32`) >> 16,

and *q*\ [*n*] = 0 in a fallback sweep. ``resid_gen`` writes at most one word every two cycles. A rotator read goes first, and a write that meets it waits in a
two-entry buffer in ``reg_if`` for the next free cycle. Only written words count toward the rotator's limit.

The residual SRAM is shared by ``resid_gen`` and the rotator of the previous sweep through two pointer compares:

- ``resid_gen`` writes word *w* of sweep *m* only after the rotator has read word *w* for sweep *m* - 1 (or has finished it),
- the rotator reads word *w* for sweep *m* only after ``resid_gen`` has written it for sweep *m*.

Compression
-----------

Compression of sweep *m* starts when its trace window has closed, its kernel is written or its fallback is decided, and the
compression of sweep *m* - 1 has ended. Sweeps are compressed in order. A sweep's fallback, a forced one's too, is decided
when ``phase_track`` has finished its reference or the reference is lost.

Let *x*\ [*i*] be trace sample *i* for *i* below the number of samples taken, and zero otherwise (past a loss and past 1,023).
Let *h*\ [*k*] = (*hI*\ [*k*], *hQ*\ [*k*]) be tap *k* of the kernel slot in use. For every bin *n* = 0 to 1,023:

- *accI*\ [*n*] = sum over *k* = 0 to 31 of *x*\ [*n* + *k*] x *hI*\ [*k*],
- *accQ*\ [*n*] = sum over *k* = 0 to 31 of *x*\ [*n* + *k*] x *hQ*\ [*k*].

The MAC array has ``LANES`` lanes (planned 4). It takes the bins in groups of ``LANES``. Lane *i* forms bin ``LANES`` *g* + *i*, and
port B of the kernel store gives one tap a cycle to all lanes, so a group takes 32 cycles and a sweep 32,768/``LANES``
cycles. The accumulators are 36 bits. The trace is stored four samples a word: word *w* of a trace bank holds samples
4 *w* to 4 *w* + 3, sample 4 *w* + *t* in bits [12 *t* + 11 : 12 *t*].

Each bin is then rotated by minus its residual phase with the rotator's own iterative CORDIC. It follows the rotation steps
above on 38-bit *x* and *y*, starting from *x* = *accI*\ [*n*], *y* = *accQ*\ [*n*] and the angle -*q*\ [*n*] mod 2\ :sup:`16`. The
outputs are *I*\ [*n*] = (*x* + 8) >>> 4 and *Q*\ [*n*] = (*y* + 8) >>> 4, 32 bits each.

Output and stream
-----------------

``out_buf`` writes two bins a word into the I and Q SRAMs (512 x 64 each): word *w* holds bin 2 *w* in bits [31:0] and bin
2 *w* + 1 in bits [63:32]. The stream carries *I*\ [0], *Q*\ [0], *I*\ [1], *Q*\ [1], and so on to *Q*\ [1023], 2,048 words a sweep, with
``stream_last`` on the final word. The outputs come from a two-entry skid buffer by the pins. ``stream_ready`` only enables
those output and skid registers, and the drain behind them sees a registered ready.

The output SRAMs hold one sweep. A word of the next sweep is written only after the current sweep's drain has read that word,
so with ``stream_ready`` low for long enough, the MAC array stalls and no data is lost.

Pass-through bus
----------------

``pt_in_data`` and ``pt_in_valid`` pass through two registers, ``pt_stage1`` by the west edge and ``pt_stage2`` by the east
edge, and leave as ``pt_out_data`` and ``pt_out_valid`` exactly two core cycles later. The bus carries no other logic. The
valid bit is cleared by the core reset.

Sweep timeline
--------------

The figures below are for ``LANES`` = 4, ``TRACE_DELAY`` = ``REF_DELAY`` = 0 and ``stream_ready`` high. A lane sample takes
2.3 core cycles.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - trigger sampling edge to the first trace sample
     - about 5
   * - trace capture, 1,024 samples
     - 2,355
   * - reference capture, 289 samples (in parallel)
     - 665
   * - last reference sample to kernel written
     - about 70, bound 200
   * - compression, 256 groups of 32
     - 8,192
   * - MAC, rotator, output and stream tails
     - about 60
   * - trigger to last stream word accepted
     - about 10,610, bound 11,500

The kernel is written long before the trace window closes, so compression starts as soon as the trace bank is full. The
next trigger is accepted once both windows have closed and the estimator is idle (about 2,360 cycles after an accepted
trigger when the previous compression is not holding a bank). Back to back, a third sweep must wait for the first sweep's
compression to end, so the sustained trigger spacing is at least about 8,200 cycles, and a spacing of 11,500 cycles (10 kHz)
never drops a trigger.

Unit interfaces
---------------

``LANES`` is set once, from the first synthesis, and the bench does not override it. All units run on the core clock and
are reset by the core reset. The estimator units connect as below. Every SRAM read returns its data two cycles after the
request (one cycle in the macro and one in the wrapper's register), and the datapath always takes priority over the host.

.. list-table::
   :header-rows: 1

   * - unit
     - inputs
     - outputs
   * - ``hilbert``
     - ``ref_start`` (one-cycle pulse as the window opens), ``ref_valid``, ``ref_sample[11:0]``
     - ``an_valid``, ``an_i[13:0]``, ``an_q[13:0]``, ``busy``
   * - ``cordic``
     - ``vec_valid``, ``vec_x[13:0]``, ``vec_y[13:0]``, ``rot_valid``, ``rot_x[17:0]``, ``rot_angle[15:0]``, ``rot_tag[4:0]``
     - ``res_valid``, ``res_rotation``, ``res_x[17:0]``, ``res_y[17:0]``, ``res_angle[15:0]``, ``res_tag[4:0]``, ``busy``
   * - ``phase_track``
     - ``start``, ``abort``, the vectoring results, ``deskew[31:0]``, ``gain[15:0]``, ``ref_min[17:0]``, ``ref_low_limit[8:0]``
     - ``est_wr_en``, ``est_wr_addr[7:0]``, ``est_wr_data[31:0]``, ``done``, ``ref_low``, ``busy``
   * - ``kernel_gen``
     - ``start``, ``slot[2:0]``, ``kernel_offset[7:0]``, ``est_rd_data[31:0]``, the rotation results
     - ``est_rd_en``, ``est_rd_addr[7:0]``, ``rot_valid``, ``rot_x``, ``rot_angle``, ``rot_tag``, ``kernel_wr_en``,
       ``kernel_wr_addr[7:0]``, ``kernel_wr_data[31:0]``, ``done``, ``busy``
   * - ``resid_gen``
     - ``start``, ``fallback``, ``nom_rate[31:0]``, ``nom_curve[31:0]``, ``est_rd_data[31:0]``, ``write_limit[9:0]``
     - ``est_rd_en``, ``est_rd_addr[7:0]``, ``resid_wr_en``, ``resid_wr_addr[8:0]``, ``resid_wr_data[31:0]``,
       ``written[9:0]``, ``done``, ``busy``
   * - ``trace_buf``
     - ``trace_start``, ``trace_bank``, ``trace_valid``, ``trace_sample[11:0]``, ``trace_close``, ``comp_start``,
       ``comp_bank``, ``comp_length[10:0]``, the bank read data
     - bank requests (``enable``, ``write``, ``addr``, ``wdata`` for each bank), the sample window for the MAC array
   * - ``mac_array``
     - ``comp_start``, ``comp_slot[2:0]``, the window, the kernel read data (port B), ``stall``
     - kernel port B ``enable`` and ``addr``, the accumulators of a group, ``comp_done``, ``busy``
   * - ``rotator``
     - the accumulators of a group, ``read_limit[9:0]``, residual read data
     - residual read requests, ``read_ptr[9:0]``, ``sweep_read_done``, rotated bins
   * - ``out_buf``
     - rotated bins, ``stream_ready``, output SRAM read data
     - output SRAM requests, ``stall``, ``stream_data``, ``stream_last``, ``stream_valid``, ``last_accepted``, ``busy``

- ``ref_valid`` comes once a lane sample on average (one in 2.3 cycles) but can be high in consecutive cycles, at most three
  times in any five cycles, and ``hilbert`` buffers what it cannot take at once.
- The CORDIC is fully pipelined with a fixed latency. ``vec_valid`` and ``rot_valid`` are never high together.
- ``resid_gen`` writes word *w* only while *w* < ``write_limit``, which is 512 once the previous sweep's rotation has read its
  last word and the rotator's read pointer before that. ``written`` counts the words of the current sweep for the rotator.
- The rotator reads word *w* of sweep *m* only while *w* < ``read_limit``, which is 512 once ``resid_gen`` has finished sweep
  *m* and its ``written`` count before that. The top derives both limits from two-bit counts of finished sweeps.
- ``comp_done`` marks the end of a compression: the last tap of the last group has been read, so the trace bank and the kernel
  slot are free.
- ``abort`` ends a reference that was lost. ``phase_track`` then stops and raises ``done`` without writing the rest.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - holds
     - orientation
   * - ``u_trace_ram0``, ``u_trace_ram1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - trace banks, four samples a word
     - MX, south row
   * - ``u_est_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - sweep-phase estimate
     - MX, south row, east end
   * - ``u_kernel_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - kernel slots
     - R0, center
   * - ``u_resid_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - residual phase, two bins a word
     - R0, north row, east end
   * - ``u_out_i_ram``, ``u_out_q_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - I and Q, two bins a word
     - R0, north row

Each wrapper (``sram_*``) ties the byte masks to all ones, ``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs low, and registers
every DOUT bit in a flop placed at the macro's pin edge.

- Read data leaves a macro 5.1 to 6.5 ns after its clock at the slow corner. With the macro clock pins balanced with the
  flops, the 512x64 read path keeps about 8.7 - 6.5 - 0.26 (uncertainty) - 0.3 (wire and setup) - 0.4 (derate) = 1.2 ns.
- Data and address inputs need about 1.0 ns of hold at the slow corner (up to 1.38 ns at sharp slews) and 0.35 ns at the
  fast corner. About 400 data and address bits then need two delay cells each, about 800 cells along the pin edges.
- An early macro clock branch would spend the skew limit (0.5 ns early with 5% derates over a 1.5 ns branch gives 0.62 ns
  against 0.6), so the macro clock pins are balanced with the flops.

Size
----

The planned size is 41,400 logic cells, counting neither buffers nor ties nor the seven SRAMs, with ``LANES`` = 4. The first
estimate was about 31,000. The first synthesis of the whole RTL gave 41,256 at four lanes, and the frozen netlist has 41,367.
The ceiling stays at 62,000, twice the first estimate. Unit synthesis put the growth in five units:

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate
     - first synthesis
     - why
   * - ``phase_track``
     - 2,400
     - about 5,400
     - the four 8 x 24 deskew products take a third of it
   * - ``rotator``
     - 2,200
     - about 5,000
     - a 38-bit CORDIC stage of two iterations a cycle
   * - ``sweep_ctrl``
     - 1,100
     - about 3,650
     - the latched sweep settings, the record queue and the 32-bit lane counts
   * - ``hilbert``
     - 2,500
     - about 3,200
     - not broken down further
   * - ``out_buf``
     - 800
     - about 2,000
     - not broken down further

These five add about 10,250 cells, which is the whole difference between the first estimate and the first synthesis. Five
and six lanes gave 45,823 and 48,754, so four is the setting nearest the first estimate. The cell area grew in proportion:
0.64 mm\ :sup:`2` before the scan swap and 0.750 mm\ :sup:`2` after it, against 0.57 in the first estimate.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, at 52% starting utilization (cell area of the scan netlist plus macro area,
over the core). The macros take 0.667 mm\ :sup:`2`. The die area is set from the synthesized scan netlist at RTL freeze: with
0.750 mm\ :sup:`2` of cells after the scan swap, the core is (0.750 + 0.667)/0.52 = 2.711 mm\ :sup:`2`, 2,328.48 x 1,164.24 um,
and the die with its margins is 2,388.96 x 1,194.48 um (2.854 mm\ :sup:`2`). The first estimate of 0.57 mm\ :sup:`2` of cells
gave a core of about 2,180 x 1,090 um.

- South row, flush with the core edge, pins facing north. From the west: the lane A receiver region (about 180 um) beside its
  pins, ``u_trace_ram0``, an 80 um channel for the clock and test pins, ``u_trace_ram1``, the lane B receiver region (about
  160 um) beside its pins, then ``u_est_ram``. With 20 um halos this is about 2,090 um, so the clock channel sits near
  x = 840 um.
- North row, flush with the core edge, pins facing south. From the west: ``u_out_i_ram``, a 120 um pin channel with the
  register port and stream pins above it (114 pins at 0.96 um need 109 um, on Metal2 and Metal4), ``u_out_q_ram``, then
  ``u_resid_ram``.
- ``u_kernel_ram`` sits in the middle of the central band with the MAC array directly below it. The rotator, ``out_buf`` and
  ``reg_if`` sit above it, under the north row's pin edge. The estimator units fill the south-east quadrant.
- The pass-through bus enters on the west edge and leaves on the east edge at the same height, in the macro-free band above
  the kernel store, on Metal3 and Metal5 with repeaters.
- The lane receivers are fenced regions. Each lane's 12 capture flops sit in one cluster at equal distance from their pins.
  Each data pin has one input buffer, and a two-branch clock structure drives the capture flops, so data and clock paths use
  the same cells and track across corners.
- Halos are 20 um on a macro's plain edges and at least 40 um along its pin edge. Channels between macros are at least 40 um.
- Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and TopMetal2 is left to the chip.

Power and clock trees
---------------------

- Metal1 rails on every row, TopMetal1 straps upright at about 75 um with via stacks to the rails, and Metal5 straps across
  each macro to reach its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. There is no ring, and the TopMetal1 straps are the
  block's supply pins.
- Static IR drop is held to 3% per rail at the typical corner with the workload's power. The analysis feeds each TopMetal1
  strap where the chip's TopMetal2 straps would cross it (the pitch is in the integration notes).
- ``core_clk`` enters through the south clock channel, and a trunk carries it to the die center, where the tree starts. The
  tree is held to 0.6 ns skew and 2.7 ns insertion delay at the slow corner, macro clock pins included, with a fanout of 8 or
  fewer.
- Clock gates (``clock_gate`` on sg13g2_slgcp_1, test enable on ``scan_en``) stop ``hilbert``, ``cordic``, ``phase_track``,
  ``mac_array``, ``rotator``, ``trace_buf`` and ``out_buf`` when idle.

Timing budgets
--------------

Core-clock port delays count from the mean clock arrival at the registers, and lane ports from the lane clock pin. Minimum
delays are 0 ns. Every core-clock input and output is registered in a flop placed by its pin.

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside, less 0.261 ns uncertainty
   * - register port in / out
     - 4.3 / 3.9 ns
     - 4.14 / 4.54 ns
   * - stream in / out
     - 3.5 / 3.5 ns
     - 4.94 / 4.94 ns
   * - sweep trigger in
     - 4.3 ns
     - 4.14 ns
   * - pass-through in / out
     - 4.7 / 4.3 ns
     - 3.74 / 4.14 ns
   * - lane data, each edge
     - valid 1.8 ns before and after the edge
     - data-minus-clock spread of 0.35 ns within each lane

The lane delay is written against the launching edge, so ``-max`` is 8.2 ns and ``-min`` 1.8 ns on both edges. The spread of
data-minus-clock arrival over a lane's 12 capture flops is held to 0.35 ns at each corner.

Revision and later changes
--------------------------

``ID`` bits [31:8] read 0x504E43 and bits [7:0] give the revision: 0x01 for release 1.0, 0x02 for release 1.1 and 0x03 for
release 1.2. Each
revision bit is driven by a tie cell of its own (``u_reg_if.u_revision``), and the layout places a spare tie cell of the
other polarity beside each one. A metal-only change steps the revision by moving the bit's read net from its tie cell to
the spare beside it. The RTL then takes the new value, and equivalence proves the rewired layout against it.

Release 1.1 was made as an engineering change on the routed layout of release 1.0, and it adds clusters of spare cells for
later metal-only changes. Each cluster holds two inverters, a NAND2, a NOR2, a MUX2, an AND-OR (a21o), a buffer and a scan
flip-flop, with every input tied low by tie cells of the cluster and every output left open. The clusters stand on a
grid of about 180 um over the standard-cell rows, so every row position, the lane receivers and the pass-through registers
included, has a cluster within 150 um. A grid of 13 columns by 7 rows gives 91 clusters, and a cluster more stands wherever the
legalizer left a row position over 140 um from every cluster (four in release 1.1). The 95 clusters add 665 logic cells
(seven a cluster, buffers and ties aside), about 1.5% of the logic cells.

A metal-only change uses a spare by cutting its inputs from the tie cells and wiring them and its output to the nets of the
change. Only the metal layers and vias change, so the base layers of the block stay as released. A spare flip-flop takes
its clock from the nearest ungated leaf of its own domain's tree that has fewer than 8 loads (never a lane capture
branch), its reset from that domain's synchronized reset net, and its scan input and output from a chain of the same
domain. The lane-spread and clock-tree checks are run again after every such change. The spares and their tie cells are
named ``spare_x<column>_y<row>_<cell>``, where ``<column>`` and ``<row>`` number the grid point of the cluster.

The registers that release 1.1 added follow the same rules. They are clocked from ungated leaves of the core tree with room
under the fanout limit, reset from the core's synchronized reset, and stitched as six runs of about 17 into the six core
chains, so the core chains still differ by at most three flops.

Release 1.2 was made as a metal-only change of the final 1.1 layout, fill included. No cell was added, removed, moved or
resized, and the change is built from seven spares of two clusters:

.. list-table::
   :header-rows: 1

   * - spare
     - function
   * - ``spare_x08_y04_mux2``
     - AND of two existing nets, a register write to address 0x010 in the acknowledge cycle (its A0 stays on the tie)
   * - ``spare_x08_y04_nand2``
     - that write AND ``cmd_wdata[9]``, inverted: the clear, active low
   * - ``spare_x08_y04_inv0``
     - the drop pulse, from the existing net that carries it inverted
   * - ``spare_x08_y04_a21o``
     - the next flag, (flag AND NOT clear) OR drop
   * - ``spare_x08_y04_sdff``
     - the flag ``u_reg_if.trigger_dropped``, on an ungated core leaf, the core reset and a link of the ``scan_in[6]`` chain
   * - ``spare_x05_y04_mux2``
     - AND of two existing nets, a register read of address 0x010 in the register cycle
   * - ``spare_x05_y04_a21o``
     - bit 9 of the read data, the released read data OR (that read AND the flag), into ``reg_rdata[9]``

The nets that the change taps are found by their function in the 1.1 netlist: every net is simulated over a few thousand
patterns of the registers, and a net, or the AND of two nets, that gives the wanted function is taken. Equivalence of the
rewired layout with the 1.2 RTL is what proves the choice. The revision's bit 0 moves to its tie-high spare. Only the 22
nets whose pins changed are routed again, with every other wire held as it stands.

Grade pnc133
------------

Interrogators that pulse at 12 kHz need each whole sweep within 83.3 us. The grade ``pnc133`` is the release 1.2 design laid
out again for a 7.5 ns core clock, on the same outline, ports, pin positions and pin order, so the chip takes either grade
in the same place. Release 1.2 (level ``pnc``) stays as released.

One RTL source serves both grades. The define ``PNC_GRADE``, which each grade's design description names, chooses the grade
at synthesis:

.. list-table::
   :header-rows: 1

   * - grade
     - ``PNC_GRADE``
     - ``core_clk``
     - setup uncertainty
     - deadline rate *R*
     - ``GRADE``
     - whole sweep bound
     - largest ``TRACE_DELAY`` within the bound
   * - ``pnc``
     - 115
     - 8.7 ns (115 MHz)
     - 0.261 ns
     - 2,473
     - 0x00000000
     - 11,500 cycles
     - 380 samples
   * - ``pnc133``
     - 133
     - 7.5 ns (133.3 MHz)
     - 0.225 ns
     - 2,867
     - 0x00000001
     - 11,111 cycles
     - 45 samples

The testbench takes the grade from the core period that it runs at, by this table. With ``PNC_GRADE`` at 115 the RTL
synthesizes to the release 1.2 netlist, bit for bit.

What differs
~~~~~~~~~~~~

- The deadline rate. The windows' deadlines count core cycles, so at 7.5 ns the 1.2 rate of 2,473 cycles per 1,024 samples
  would close every window before its last samples arrive (the trace deadline at cycle 2,473 against sample 1,023 near
  cycle 2,733). The grade's rate is 5% over the 2.67 core cycles of the lane's 20 ns: 1,024 x 20 / 7.5 x 1.05 = 2,867.
- The ``GRADE`` register (0x017) reads 1 at ``pnc133``. In ``pnc``, and in releases 1.0 to 1.2, its address maps to nothing
  and reads 0, so a host that reads 0 drives the 115 MHz grade.
- The constraints. The core period and its 3% setup uncertainty, the core half-cycle that the scan ports get in functional
  mode, and the one-period bounds on the FIFO and reset crossings follow the period. One constraints source serves both
  grades, with the period as its parameter.
- The layout: macro placement, placement, clock tree and routing are the grade's own, with the SRAM read handled as below.

Every other constant of the RTL was read for a dependence on the core period. Only one other counts core cycles against
time outside the block, the gap rule of the windows (8 core cycles with no sample). It stays at 8 cycles in both grades:
that is 69.6 ns at 8.7 ns and 60 ns at 7.5 ns, three lane samples in either grade, while a steady lane delivers a sample
every 2.3 or 2.67 core cycles on average. The kernel bound of 200 cycles, the 40-cycle bound of an SRAM window access and the
saturation of the sweep and kernel counters count core cycles by definition and stay.

What stays
~~~~~~~~~~

- Level name aside, the clock, mode and port names (``core_clk``, ``lane_a_clk``, ``lane_b_clk``, ``scan_clk``; ``func``,
  ``shift``), the lane clocks at 50 MHz and ``scan_clk`` at 25 MHz.
- The chip's budgets at the pins, in nanoseconds as in Timing budgets above, since the outside does not get faster with the
  core. The paths inside therefore lose the whole 1.2 ns of the shorter period. The pass-through stays exactly two core
  cycles.
- The OCV derates, the core clock skew limit of 0.6 ns and insertion limit of 2.7 ns (SRAM clock pins included), the lane
  spread of 0.35 ns and the static IR drop of 3% per rail. From release 1.4 the workload power is bounded as below.
- The outline (2,388.96 x 1,194.48 um), ports, pin positions and pin order of release 1.2, and the core clock insertion
  delay within 25 ps of release 1.2's at each corner (1.901, 1.197 and 0.822 ns at slow, typical and fast), because the
  chip's tree and its port budgets count from it.
- ``ID`` reads 0x504E4303 in both grades.

Sweep timeline at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The lane capture takes 20.48 us for 1,024 samples whatever the core clock, so at 7.5 ns it takes more core cycles, and
everything after it takes the same number of cycles as at 8.7 ns. The figures are for ``TRACE_DELAY`` = ``REF_DELAY`` = 0
and ``stream_ready`` high.

.. list-table::
   :header-rows: 1

   * - step
     - ``pnc``, 8.7 ns
     - ``pnc133``, 7.5 ns
   * - trace capture, 1,024 samples
     - 2,355
     - 2,731
   * - reference capture, 289 samples (in parallel)
     - 665
     - 771
   * - last reference sample to kernel written
     - about 70, bound 200
     - about 70, bound 200
   * - compression, 256 groups of 32
     - 8,192
     - 8,192
   * - trigger to last stream word accepted
     - 10,605, bound 11,500
     - 10,981, bound 11,111

Each sample of trace delay adds 2.667 core cycles at 7.5 ns (2.3 at 8.7 ns), so the grade's 130 cycles of margin are gone
at about 49 samples. The grade completes a sweep within 11,111 cycles for ``TRACE_DELAY`` up to 45 samples, with
``stream_ready`` high and a reference window that ends at least 30 samples before the trace window (``REF_DELAY`` + 319 no
more than ``TRACE_DELAY`` + 1,024). ``pnc`` completes one within 11,500 cycles for ``TRACE_DELAY`` up to 380 samples under
the same conditions. A trigger spacing of one 12 kHz pulse (11,111 cycles at 7.5 ns) never drops a trigger, as 11,500 cycles
never does at 8.7 ns.

SRAM read at 7.5 ns
~~~~~~~~~~~~~~~~~~~

The read of a 512-word SRAM limits the period. It needs the macro's clock-to-output (6.47 to 6.48 ns at the slow corner
with a small load and a sharp clock, 6.79 to 6.81 ns with the 5% derate), the scan flop's setup (about 0.33 ns) and
0.225 ns of uncertainty: 7.35 to 7.43 ns with no wire, buffer or skew, which leaves 0.07 to 0.15 ns. In the grade's layout:

- Each read data bit of ``u_resid_ram``, ``u_out_i_ram`` and ``u_out_q_ram`` (160 bits) goes into a flop that stands at the
  macro's pin edge, with no buffer between. The flops are found by query and placed by script.
- Those three macros take an early clock branch of about 0.3 ns at the slow corner. With 5% derates the skew is about 0.95
  times the offset plus 0.1 times the branch delay (as for the balanced macro clock pins under Memories above), so the
  branch fits in the 0.6 ns skew limit with the tree's own 0.17 ns. It also widens the hold margin into the macro inputs,
  whose setup falls to about 1.05 ns.
- If placed and clocked timing leaves a read bit under +0.1 ns at the slow corner, the read takes a second register in the
  grade's RTL, one more cycle per read, decided before the grade's RTL freeze.

Spares and clock insertion in the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade carries the spare clusters of release 1.1 (a cluster about every 180 um) and a spare of the other polarity
beside each revision tie cell, placed before its clock tree so the tree, repair and routing see them, and a later
metal-only change can start from them. The read registers' rows under the three SRAMs stay open in their halos, and the
rest of each halo stays blocked. The grade's tree below the trunk differs from 1.2's, so its insertion delay is set at
the end, by the drive and place of the trunk's first buffer in the post-route ECO, to within 25 ps of 1.2's at each
corner.

Power of the grade
~~~~~~~~~~~~~~~~~~

The chip's supply, package and thermal budget were sized for release 1.2, whose workload power at the typical corner is
45.0 mW. The grade takes 1.2's place, so its workload power (the sign-off's ``power_mw``, on the bench's ``workload`` run at
7.5 ns) must not exceed 45.0 mW. Release 1.3 drew 53.2 mW. Of the 8.2 mW over the bound, 7.2 mW is the clock rate itself
(45.0 mW scaled from 8.7 to 7.5 ns is 52.2 mW).

94% of the flip-flops' power is internal power at the clock pin, drawn on every edge whether the flop loads or not. In
release 1.3 the flops of ``u_sweep_ctrl``, ``u_reg_if``, ``u_resid_gen`` and ``u_kernel_gen`` draw 9.7 mW, and 9.2 mW of
that is in flops whose outputs toggle on fewer than 5% of the core clock's edges. Release 1.4 gates their clocks:

- Synthesis puts in the gates (``sg13g2_slgcp_1``) on the registers' load enables. The RTL is unchanged. Each of the four
  units is synthesized alone, with its clock as a port, because synthesis of the whole block takes no enable for a gate;
  the block's synthesis then reads their netlists and builds their logic anew in the block's timing.
- A gate drives at most 8 register bits, one leaf cluster of the tree, and the tree drives them through one buffer behind
  the gate. Synthesis keeps 0.4 ns of margin on each enable, because the gate is clocked about one buffer level before
  its registers.
- The gates are chosen on the switching of another bench run than the sign-off's ``workload``: three sweeps of
  ``dr6_clock_stop`` from its first sweep after register setup, before its lane clocks stop. Only the four units' ports
  are read, so the lane domains take no part in the choice.
- Every gate's test enable is ``scan_en``, so every register is clocked in scan shift.
- These registers keep ungated clocks, listed by a query of the netlist with the reason: the SRAM read registers, the lane
  clock domains with their capture clusters, the pass-through stages, and the registers at the core-clock ports. A check
  on the final layout holds every gate's test enable, the listed registers and the gates' leaf size to these rules.
- ``u_rotator``, ``u_out_buf`` and ``u_trace_buf`` stay ungated. Their registers stand behind the RTL's unit gates, and a
  second gate level in their trees made the whole tree 0.16 ns later at the slow corner in the trial.
- The core clock insertion stays within 25 ps of 1.2's at each corner. The tree builder balances the gated branches by
  padding the ungated ones with weak buffers, which made the latest registers late; the post-route ECO sizes the
  buffers on the latest branches and gives the rotator's unit gate a clock buffer of its own, fed one level up, so that
  the latest register at each corner comes back within the window.


Test
----

Full scan with eight chains. ``scan_in[0]`` and ``scan_in[1]`` feed one chain each in the lane A and lane B domains, with the
falling-edge capture flops at the chain's head. ``scan_in[7:2]`` feed six balanced core chains. No chain crosses a clock domain
or ends on a synchronizer's first stage. The scan ports stand in the RTL, with ``scan_out`` tied low until the chains are
stitched in the layout flow.
