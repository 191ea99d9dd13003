Sicamous-PNC interface
======================

This document gives what is seen at the ports and registers of ``pnc`` and of its 133 MHz grade ``pnc133``, which has the
same ports, pins and registers. The arithmetic, the sweep rules and the clocks are in the specification (Sicamous-PNC
specification).

Grades
------

.. list-table::
   :header-rows: 1

   * - grade
     - ``core_clk``
     - ``GRADE`` (0x017)
     - window deadline, core cycles after the trigger cycle
     - whole sweep bound
   * - ``pnc`` (releases 1.0 to 1.2)
     - 115 MHz (8.7 ns)
     - 0x00000000
     - ``floor((delay + length) x 2473 / 1024)``
     - 11,500 cycles
   * - ``pnc133``
     - 133.3 MHz (7.5 ns)
     - 0x00000001
     - ``floor((delay + length) x 2867 / 1024)``
     - 11,111 cycles

A host tells the grades apart by ``GRADE``. ``ID`` reads the same in both. The deadline is that of each window (trace: delay
``TRACE_DELAY`` and length 1,024; reference: ``REF_DELAY`` and 289). Port budgets in nanoseconds are the same in both
grades.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 115 MHz (``pnc``) or 133.3 MHz (``pnc133``)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - scan clock, 25 MHz, shift mode only
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - selects ``scan_clk`` for every domain and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - west
     - chain inputs (0: lane A, 1: lane B, 2 to 7: core)
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - west
     - chain outputs
   * - ``lane_a_clk``
     - in
     - 1
     -
     - south, west part
     - lane A forwarded clock, 50 MHz
   * - ``lane_a_rst_n``
     - in
     - 1
     - async
     - south, west part
     - lane A reset, active low
   * - ``lane_a_data``
     - in
     - 6
     - ``lane_a_clk``, both edges
     - south, west part
     - lane A sample halves: bits [11:6] at the rising edge, [5:0] at the falling edge
   * - ``lane_b_clk``, ``lane_b_rst_n``, ``lane_b_data``
     - in
     - 1, 1, 6
     - as lane A
     - south, east part
     - lane B (reference arm), as lane A
   * - ``reg_req``
     - in
     - 1
     - ``core_clk``
     - north
     - register request
   * - ``reg_we``
     - in
     - 1
     - ``core_clk``
     - north
     - write (1) or read (0)
   * - ``reg_addr``
     - in
     - 12
     - ``core_clk``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``core_clk``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``core_clk``
     - north
     - acknowledge, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``core_clk``
     - north
     - read data, valid with ``reg_ack``
   * - ``stream_data``
     - out
     - 32
     - ``core_clk``
     - north
     - I or Q word
   * - ``stream_last``
     - out
     - 1
     - ``core_clk``
     - north
     - last word of a sweep
   * - ``stream_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - word valid
   * - ``stream_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - consumer ready
   * - ``sweep_trig``
     - in
     - 1
     - ``core_clk``
     - east
     - sweep trigger from the laser sequencer (rising edge)
   * - ``pt_in_data``, ``pt_in_valid``
     - in
     - 72, 1
     - ``core_clk``
     - west
     - pass-through bus in
   * - ``pt_out_data``, ``pt_out_valid``
     - out
     - 72, 1
     - ``core_clk``
     - east
     - pass-through bus out, two cycles later

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
     - counted from
   * - lanes A and B
     - 1.8 to 8.2 ns, both edges
     -
     - the launching edge at the lane clock pin
   * - register port
     - 0 to 4.3 ns
     - 0 to 3.9 ns
     - mean core clock arrival at the registers
   * - compressed stream
     - 0 to 3.5 ns
     - 0 to 3.5 ns
     - mean core clock arrival at the registers
   * - sweep trigger
     - 0 to 4.3 ns
     -
     - mean core clock arrival at the registers
   * - pass-through
     - 0 to 4.7 ns
     - 0 to 4.3 ns
     - mean core clock arrival at the registers
   * - scan
     - half a ``scan_clk`` period
     - half a ``scan_clk`` period
     - ``scan_clk``

Every port is driven by an sg13g2_buf_4 and loads 10 fF.

Register port
-------------

The register port is a four-phase handshake on ``core_clk``. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable and holds them until it sees ``reg_ack``. ``reg_ack`` is high for exactly one cycle and carries
``reg_rdata`` for a read (zero for a write). The host then drops ``reg_req`` and may raise it again from the cycle after it
is seen low. The block starts a new access only after it has seen ``reg_req`` low.

- A register access is acknowledged in a fixed number of cycles: ``reg_ack`` is high in the third cycle after the rising
  edge that first samples ``reg_req`` high.
- An SRAM window access waits for a cycle in which the datapath leaves the SRAM port free. ``reg_ack`` is high no later than
  the 40th cycle after the edge that first samples ``reg_req`` high, counted as for a register access. A window write is in
  its SRAM by its ``reg_ack``.

Addresses are word addresses. An address that maps to nothing reads as zero and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - window
     - access
   * - 0x000 to 0x0FF
     - registers (below)
     - as listed
   * - 0x100 to 0x1FF
     - kernel store, word = address[7:0] (port A)
     - read and write
   * - 0x200 to 0x2FF
     - estimate SRAM, word = address[7:0]
     - read and write
   * - 0x400 to 0x5FF
     - residual SRAM, word = address[8:0]
     - read and write
   * - 0x600 to 0x7FF
     - trace banks, bank = address[8], word = address[7:0]
     - read only, bits [31:0], bits [47:32] into ``READ_HIGH``
   * - 0x800 to 0xBFF
     - output SRAMs, I for address[9] = 0 and Q for 1, word = address[8:0]
     - read only, bits [31:0], bits [63:32] into ``READ_HIGH``

A write to a read-only window is acknowledged and ignored. A read of a trace or output word returns its low 32 bits and loads
its high bits, zero-extended, into ``READ_HIGH``, which holds them until the next such read.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504E4303
     - [31:8] block identifier 0x504E43, [7:0] revision (0x03 for release 1.2, 0x02 for 1.1, 0x01 for 1.0)
   * - 0x001
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] ``FORCE_NOMINAL``, [6:4] ``NOMINAL_SLOT`` (0 or 3 to 7; a write of 1 or 2 keeps the old value)
   * - 0x002
     - ``TRACE_DELAY``
     - RW
     - 0
     - [15:0] lane A samples skipped after the trigger
   * - 0x003
     - ``REF_DELAY``
     - RW
     - 0
     - [15:0] lane B samples skipped after the trigger
   * - 0x004
     - ``KERNEL_OFFSET``
     - RW
     - 0
     - [7:0] first estimate point of the kernel
   * - 0x005
     - ``REF_MIN``
     - RW
     - 0x00000100
     - [17:0] magnitude threshold of a weak reference sample
   * - 0x006
     - ``REF_LOW_LIMIT``
     - RW
     - 0x00000020
     - [8:0] weak samples allowed in a reference
   * - 0x007
     - ``DESKEW``
     - RW
     - 0x00000040
     - [7:0] *c0*, [15:8] *c1*, [23:16] *c2*, [31:24] *c3*, signed
   * - 0x008
     - ``GAIN``
     - RW
     - 0x00000100
     - [15:0] integration gain, unsigned 8.8
   * - 0x009
     - ``NOM_RATE``
     - RW
     - 0
     - [31:0] nominal sweep phase, first step
   * - 0x00A
     - ``NOM_CURVE``
     - RW
     - 0
     - [31:0] nominal sweep phase, step increment
   * - 0x010
     - ``STATUS``
     - RO, bits 8 and 9 write one to clear
     - 0
     - [0] trace window open, [1] reference window open, [2] estimator busy, [3] compression running,
       [4] stream draining, [7:5] ``NOMINAL_ACTIVE``, [8] ``KERNEL_WRITE_DROPPED`` (sticky), [9] ``TRIGGER_DROPPED``
       (sticky, from release 1.2: set when ``TRIG_DROPPED`` counts, a drop at the clearing edge wins)
   * - 0x011
     - ``TRIG_ACCEPTED``
     - RO
     - 0
     - [15:0] accepted triggers, wraps
   * - 0x012
     - ``TRIG_DROPPED``
     - RO
     - 0
     - [15:0] dropped triggers, wraps
   * - 0x013
     - ``LANE_A_COUNT``
     - RO
     - 0
     - [31:0] lane A sample count (pops since the read side left reset)
   * - 0x014
     - ``LANE_B_COUNT``
     - RO
     - 0
     - [31:0] lane B sample count
   * - 0x015
     - ``KERNEL_LATENCY``
     - RO
     - 0
     - [15:0] core cycles from the pop of the last reference sample to the write of the last kernel tap, for the latest
       generated kernel (saturates at 0xFFFF)
   * - 0x016
     - ``SWEEP_CYCLES``
     - RO
     - 0
     - [15:0] core cycles of the published sweep, from its trigger's sampling edge to the transfer of its last stream word
       (saturates at 0xFFFF), [31:16] the largest value of [15:0] since reset
   * - 0x017
     - ``GRADE``
     - RO
     - by grade
     - [0] 1 for the 133 MHz grade ``pnc133``, 0 for ``pnc`` (in releases 1.0 to 1.2 the address maps to nothing and reads 0)
   * - 0x018
     - ``LAST_SWEEP``
     - RO
     - 0
     - [15:0] sweep number, [16] ``TRACE_LOST``, [17] ``REF_LOST``, [18] ``REF_LOW``, [19] ``FORCED``, [20] ``FALLBACK``,
       [23:21] kernel slot used, [31] valid (a sweep has been published since reset)
   * - 0x019
     - ``LAST_TRACE_INDEX``
     - RO
     - 0
     - [31:0] lane A sample count of the published sweep's first trace sample
   * - 0x01A
     - ``LAST_REF_INDEX``
     - RO
     - 0
     - [31:0] lane B sample count of the published sweep's first reference sample
   * - 0x01F
     - ``READ_HIGH``
     - RO
     - 0
     - high bits of the last trace or output window read

Bits outside the listed fields read 0 and ignore writes.

Register writes take effect from the cycle after ``reg_ack``. ``TRACE_DELAY``, ``REF_DELAY``, ``KERNEL_OFFSET``, ``REF_MIN``,
``REF_LOW_LIMIT``, ``DESKEW``, ``GAIN``, ``NOM_RATE``, ``NOM_CURVE`` and ``CTRL.FORCE_NOMINAL`` are latched for a sweep in its
trigger cycle, so a write during a sweep affects the next one. The published record changes only when a sweep's last word is
accepted, and ``SWEEP_CYCLES`` changes at the same edge. To read them consistently, the host reads ``LAST_SWEEP`` before and
after the two index registers and ``SWEEP_CYCLES``, and repeats if any bit of ``LAST_SWEEP`` changed. A core reset during
the reads starts them again, since sweep numbers restart at 0. While ``LAST_SWEEP`` bit 31 is 0 no record has been published
since the core reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - any SRAM port
     - host window access and datapath access in one cycle
     - the datapath goes first, the host waits for a free cycle, within the 40-cycle bound
   * - kernel store, port A
     - host write and ``kernel_gen`` write to the same word
     - order free, the later write wins. Port A takes ``kernel_gen`` first
   * - kernel store, slot in use
     - host write to the slot that a running compression reads
     - acknowledged, not written, ``KERNEL_WRITE_DROPPED`` set
   * - kernel store, both ports
     - port A write and port B read of one word in one cycle
     - never happens (the slot rule above), and an assertion in the wrapper fails if it does
   * - ``CTRL.NOMINAL_SLOT``
     - write during a compression
     - ``NOMINAL_ACTIVE`` changes after that compression ends. A compression that starts later reads the new slot
   * - estimate SRAM
     - host write and estimator write to the same word
     - order free. The host's write lands when the port is free, and a later estimator write overwrites it
   * - residual SRAM
     - ``resid_gen`` of sweep *m* and the rotator of sweep *m* - 1
     - ordered by the pointer compares. Word *w* is rewritten only after it was read for the previous sweep
   * - residual SRAM
     - host write during a sweep
     - order free. The rotator reads whatever the word holds when it reads it
   * - output SRAMs
     - writes of sweep *m* against the drain of sweep *m* - 1
     - a word is written only after the drain read it. The MAC array stalls while the drain is behind
   * - trace banks
     - a trigger while no bank is free
     - dropped, counted and ``TRIGGER_DROPPED`` set
   * - sweep trigger
     - a trigger while a window is open or the estimator is busy
     - dropped, counted and ``TRIGGER_DROPPED`` set
   * - ``STATUS.TRIGGER_DROPPED``
     - a drop counted at the edge at which a write of one to bit 9 lands
     - the flag stays set, and ``TRIG_DROPPED`` counts the drop
   * - ``STATUS.TRIGGER_DROPPED``
     - a drop counted while ``STATUS`` is read
     - the read returns the flag as it stands in the cycle before ``reg_ack``. A drop counted at a later edge shows at the
       next read, since a read does not clear the flag
   * - any register
     - a register read and a change of that register (a publication, a count, a write) meet
     - the read returns the register as it stands in the cycle before ``reg_ack``, wholly old or wholly new. Between
       registers the order is free, hence the consistent-read rule above
   * - register port
     - a request during a core reset
     - not served while the core is in reset. A request held across the release is served after it

Stream
------

The stream follows the usual valid/ready rule: a word is transferred in a cycle in which ``stream_valid`` and ``stream_ready``
are both high. While ``stream_valid`` is high, ``stream_data`` and ``stream_last`` hold until the word is taken. Each sweep sends
*I*\ [0], *Q*\ [0], *I*\ [1], *Q*\ [1], ..., *I*\ [1023], *Q*\ [1023], and ``stream_last`` marks *Q*\ [1023]. Sweeps leave in
sweep number order with no gap in the order, and a dropped trigger produces no stream words.

``stream_ready`` is registered inside the block, and the two-entry skid buffer holds the words in flight, so the consumer may
drop ready in any cycle without loss.
