# Sicamous-PNC

Sicamous-PNC is the frequency-sweep phase-noise compensator of a chirped-pulse phase-OTDR interrogator. It captures the
measurement trace and the reference-arm beat from two forwarded-clock DDR ADC lanes, estimates the sweep phase from the
reference (Hilbert filter, CORDIC, unwrap, deskew and integration), builds a 32-tap complex replica, compresses the trace
in four MAC lanes, removes each range bin's residual phase and streams I and Q. It is one flat IHP SG13G2 block (`pnc`) with
seven SRAMs, a 115 MHz core clock, two 50 MHz DDR lane clocks and a 25 MHz scan clock.

Release 1.5 repairs the reset synchronizers of both grades: each reset release is now synchronized once in each clock
domain that it clears (Sicamous-PNC specification, Resets). Before, two synchronizers of one release could take it at
different edges, so a trigger held across a core reset could lose its windows and a lane release could give a zero as
lane sample 0 (review row S-8). The change is made on the released layouts by a script on their final databases
(`eco/r1_5/reset.tcl`): `pnc`, the 115 MHz block, on the 1.2 layout, and the grade `pnc133` (133.3 MHz) on its 1.4
layout. Each keeps its outline, pins, cell places, core clock insertion and port timing, and loses only the two receiver
synchronizers and the buffers that fed them, with the touched nets routed again. The whole sign-off of each grade with
`--record` gave SIGNOFF PASS, and the own checks passed (`runs/029-release-1-5-reset-repair.rst`). Release 1.5 is not
declared: its release run from a clean checkout has not been run, nor the kit's extra DRC rules on its layouts. `make release-1.5`
rebuilds 1.0 to 1.4, each to its release checksum (1.4 is the grade within 1.2's power by clock gates,
`runs/028-release-1-4.rst`), and both 1.5 layouts to the DEFs that were signed off.

![Routed layout of pnc release 1.5](doc/layout.png)

## Targets and results

The figures of `pnc` come from the whole sign-off with `--record` at commit e0de734 on the release 1.5 layout of commit
b12e8a1 (SIGNOFF PASS, 32 passed; final DEF `569a66a1f60d3a0f...`, the record in `runs/signoff.csv`) and from `make checks` on the same layout
(`runs/029-release-1-5-reset-repair.rst`). The 1.2 figure stands in brackets where it moved.

| target | limit | result | source |
|---|---|---|---|
| setup, func, slow (1.08 V, 125 C) | met at 8.7 ns | +0.925 ns (`u_resid_ram` read data); +1.116 typical, +1.147 fast | sign-off, slack |
| hold, func | met | +0.193 ns slow, +0.142 typical, +0.087 fast (+0.102) | sign-off, slack |
| recovery and removal, func | met | +1.621 ns recovery slow, +0.272 ns removal fast (+0.264) | sign-off, slack |
| setup and hold, shift at 40 ns | met | +11.752 ns recovery and +13.340 ns setup slow, +0.087 ns hold fast (+0.099) | sign-off, slack |
| core clock skew and insertion, SRAM pins included | 0.6 ns, 2.7 ns | 0.172 / 1.901 ns slow, 0.099 / 1.197 typical, 0.089 / 0.826 fast (0.084 / 0.822) | own clock-tree check |
| port register skew | 0.5 ns core, 0.6 ns lanes | 0.043 ns core, 0.298 / 0.308 ns lanes A / B (slow) | sign-off, clocks |
| lane data-minus-clock spread, windows met | 0.35 ns | 0.019 / 0.024 ns slow (0.025 lane B), 0.018 / 0.021 typical, 0.011 / 0.013 fast (lane A / B) | own lane-spread check |
| whole sweep (trigger to last stream word) | 11,500 cycles | 10,605 cycles, also read from `SWEEP_CYCLES` | bench `workload`, sign-off goals |
| kernel ready after the last reference sample | 200 cycles | 69 cycles | bench `workload`, sign-off goals |
| logic cells of the synthesis (buffers, ties and SRAMs aside) | 41,400 planned, 62,000 ceiling | 41,867 (42,032), from the 1.5 synthesis; the layout lost 6 cells of 1.2's | sign-off, size |
| outline, die area | 2:1, at most 2,854,000 um2 | 2,388.96 x 1,194.48 um, 2,853,565 um2, unchanged | sign-off, goals and frozen |
| released boundary: ports, pins, pin order, outline, cell places | unchanged | 0 changes; no cell moved, 6 removed (four synchronizer flops, two buffers); 31 nets routed again, 19 of them changed | sign-off, frozen |
| released boundary: port timing against the 1.2 models | 25 ps | within 2.9 ps at slow, 1.6 typical, 0.9 fast | own boundary check |
| released boundary: core clock insertion against 1.2 | 20 ps | 0, 0, +4 ps at slow, typical, fast | own boundary check |
| spare cells | a cluster within about 150 um | 95 clusters, 7 spares used and 753 free; row positions within 139.9 um of a cluster | own spare check |
| equivalence with the RTL | proved | `equiv` 6 of 6; `rtl` 7 of 7, 443 of 19,877 points on random cycles; the routed netlist proved equal to the RTL by the equivalence checker | sign-off, equiv and rtl; `make equiv-routed` |
| scan chains | 8, flushed | 139, 139 (141), 958 to 960 flops, pattern returned | own scan-shift check on the routed netlist |
| reset release split between synchronizers | clean sweep, sample 0 a lane sample | cases 1 to 5 pass; cases 1, 2, 4 and 5 fail on the 1.4 sources | own check `make reset-release` and its bad case |
| four-state outputs after reset | none unknown | none unknown, RTL and synthesis netlist | own reset-state check |
| bench coverage | 90% lines and branches | 99.5% lines, 99.2% branches, no exclusions | sign-off, coverage |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 16 of 20, five survivors listed below | sign-off, mutants |
| planted faults of this block | each caught | 7 of 7 | sign-off, faults |
| static IR drop per rail | 3% | 0.097% VDD, 0.089% VSS | sign-off, ir |
| DRC, LVS, antennas | clean | clean; the kit's extra rules not run on 1.5 (clean on 1.2 and 1.4) | sign-off, drc, lvs, antenna; `runs/014-extra-drc.rst` |
| power, workload at typical | not bounded | 44.98 mW (45.0) | sign-off, power |
| hand-off views | read alone, match the block | both SDCs read cleanly with min and max on every port; models within 25 ps of the routed netlist at three corners; committed views equal the rebuilt ones | own SDC and model checks; sign-off, rebuilt |

![The nets that release 1.5 routed again in pnc, lane A at the west and lane B at the east of the south row](doc/reset_change.png)

## Release 1.5

Release 1.5 is the RTL change of commit 7867d23 and its layouts. The reason for it is a failing test: the directed
reset-release bench (`tests/reset_release_tb.sv`, `make reset-release`) holds one synchronizer's input past an edge
across a release and fails on the 1.4 sources (`make reset-release-bad`) with `TRACE_LOST`, `REF_LOST` and a zero as lane
A sample 0.

- The change: each lane's receiver takes the write side's synchronized reset, and the read-side synchronizers take the
  lane reset alone, since the core reset clears the read side itself. The locked bench passes unchanged: a zero-delay
  simulation cannot tell the two.
- The sources: `rtl/` holds 1.5, and `make` derives the 1.4 sources by taking `eco/r1_5/rtl.patch` off, then 1.2, 1.1
  and 1.0 as before.
- The layouts: `make gds` rebuilds 1.0, 1.1 and 1.2 to their checksums and changes 1.2 (`build/flow/.../r1_5`);
  `make gds-133` rebuilds the grade's 1.4 to its checksum and changes it (`build/pnc133/flow/.../r1_5`). The change is not
  metal-only: the base masks differ at the removed cells, which fill replaces.
- The boundary: the chip holds the 1.2 views (`views/release-1.2/`) and the grade's 1.4 views (`views/release-1.4/`); the
  new views are in `views/` and `views/pnc133/`. The two lane scan chains are two flops shorter.
- The sign-off configurations `signoff/pnc.toml` and `signoff/pnc133.toml` name the 1.5 layouts, with `[frozen]` against
  each released final DEF (ports, pins, pin order, outline, and placement but for the removed cells).

The release notes for the chip team are in `doc/release_notes.rst`, and what the chip must provide, in
`doc/integration.rst`. Release 1.2's sign-off, a metal-only change of 1.1, is `runs/017-release-1-2.rst`.

Open, with reasons:

- Hold at the fast corner is +0.087 ns in both modes at `u_reg_if.reg_rdata[1]` to the scan input of
  `u_rotator.residual_head`, met but 13 ps under the flow's own 0.1 ns margin: the router moved a net of the rotator's
  gated clock tree while it routed the change.
- Around cluster `x08_y04`, 52 of the sampled row positions lie up to 168.3 um from the nearest free NAND2, MUX2, a21o
  and flip-flop, since that cluster gave its own to 1.2. Every row position still has a cluster within 139.9 um.
- The DRC check leaves out the density rules and takes the SRAMs as the kit's black boxes. Glitch power is not estimated.
- The pointer checker of the FIFO crossings runs as an own check, because the sign-off's bench may not bind into the
  design; it sees the RTL only.
- The RTL comparison rests on random cycles for 443 of 19,877 points; the shift-mode reset crossing is listed with its
  reason, not verified. The mutants of 1.5's draw leave five survivors, listed in run 029: the scan enable of a clock gate
  inverted, stuck conditions in `u_phase_track`, `u_mac_array` and `u_hilbert`, and `u_kernel_gen.read_wait` without
  its reset.
- Since the grade's bench, the bench also clears the flag from `core_rst_n` in test mode and drops a trigger as
  `TRIG_DROPPED` wraps. The test-mode case cannot tell the bypassed reset release from the synchronized one, since the
  asynchronous assertion clears the flag in either.
- A lane released with the core or after it can lose the windows of a trigger in the first five core cycles, as the
  specification now states (review row RS-1); the reset-release bench covers a core release alone.

## Grade pnc133

The grade is the design laid out again for a 7.5 ns core clock, on the 1.2 outline, ports, pins and pin order
(Sicamous-PNC specification, Grade pnc133), so the chip can take it in 1.2's place. One RTL source serves both grades:
the define `PNC_GRADE`, which `design.json` (115) and `design133.json` (133) name, sets the window deadline rate (2,473
or 2,867 core cycles per 1,024 samples) and the `GRADE` register at 0x017 (0 or 1). The 1.4 sources at 115 synthesize to
the 1.2 netlist byte for byte (`make check-grade-115`). The grade is configured in `signoff/pnc133.toml` with its locked
limits `signoff/pnc133.limits.toml`; both grades share `signoff/common.toml` and one constraints source with the core
period as its parameter (`CORE_PERIOD`).

The current grade is release 1.5: the 1.4 layout with the reset synchronizer repair. The 1.4 flow builds in
`build/pnc133` with its settings and hooks in `flow/pnc133/`, and `make gds-133` checks its final DEF against the 1.4
checksum and makes the change in the variant `r1_5` of the same folder; `GRADE=133` gives `make views`, `checks` and
`signoff-layout` that layout. Its views are in `views/pnc133/`, those of 1.4 in `views/release-1.4/` and of 1.3 in
`views/release-1.3/`. Release 1.3 rebuilds in `build/pnc133-r1_3` under `make release-1.3` alone. The synthesis of 1.4
puts clock gates on the registers of `u_sweep_ctrl`, `u_reg_if`, `u_resid_gen` and `u_kernel_gen` (Sicamous-PNC
specification, Power of the grade; `tools/README.rst` tells how), and the post-route ECO of 1.4 sizes twelve core-clock
buffers and gives the rotator's clock gate a buffer of its own (`runs/027-grade-133-release-1-4-insertion.rst`). The
1.5 synthesis, the reference of the grade's equivalence, takes the 1.4 units' gated netlists, whose sources 1.5 leaves
as they are.

![Routed layout of the grade pnc133, release 1.5](doc/layout_pnc133.png)

The 1.5 figures come from the whole sign-off with `--record` at commit b12e8a1 on the layout whose final DEF is
`97769d8534a7e19f...`, and from `make checks GRADE=133` on the same layout (`runs/029-release-1-5-reset-repair.rst`).
The 1.4 figure stands in brackets where it moved.

| target | limit | result | source |
|---|---|---|---|
| workload power, typical, 7.5 ns | 45.0 mW | 43.83 mW (43.84) | sign-off, power and goals |
| setup, func, slow, and hold, both modes | met; hold margin 0.1 ns | +0.383 ns setup; hold +0.100 ns in func, +0.0959 ns in shift at fast (`u_fifo_b.wr_gray[3]` to its synchronizer, 4 ps under the flow's margin; +0.0986) | sign-off, slack |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 passed (levels and record not applicable), planted faults 13 of 13; mutants 29 of 30 and 16 of 20, the five survivors of `pnc`'s draw | sign-off |
| core clock insertion against 1.2 | 25 ps | 1.902 / 1.206 / 0.822 ns, +1 / +9 / 0 ps at slow / typical / fast, unchanged from 1.4 | own clock-tree and boundary checks |
| core clock skew with SRAM pins | 0.6 ns | 0.404 / 0.265 / 0.197 ns | own clock-tree check |
| clock gates | test enable on `scan_en`; listed registers ungated; 8 bits and one buffer level | 222 gates on 1,598 bits, 83.6% of flops behind a gate; 1,071 listed registers ungated (1,075) | own check `check-clock-gates-133` |
| released boundary against the 1.4 final DEF | ports, pins, pin order, outline, cell places kept | frozen 6 of 6: no cell moved, 8 removed (four synchronizer flops, four buffers), 27 nets routed again, 19 of them changed; 300 pins and 360 shapes equal to 1.2's abstract | sign-off, frozen; own check `check-lef-pins` |
| port timing against the 1.4 models | reported | within 9.1 / 5.4 / 3.0 ps at slow / typical / fast (`scan_out[1]`) | own boundary check against `views/release-1.4` (run 029) |
| port timing against the 1.2 models | listed by interface | lanes within 29 ps; core ports up to 333 ps at slow, as 1.4 | own check `check-boundary`; integration notes |
| spares, scan, reset state, reset release | as 1.4 | 93 clusters, 744 free, revision 0x03; eight chains flushed, 139, 139 (141), 959 to 960; reset state clean; reset-release cases pass | own checks |
| DRC, LVS, antennas, IR | clean, 3% | clean; the kit's extra rules not run on 1.5 | sign-off |

Listed for the grade: the shift-mode hold end above, 4 ps under the flow's margin, and the figures of 1.4 that 1.5 did not
measure again: power on the choosing run (`dr6_clock_stop`, 46.97 mW on 1.4) and the gates' open share (10.2% of edges
on `workload`, run 026). Not run: glitch and shift power, density rules, DRC inside the SRAMs. Standing from earlier
releases:

- The bench weaknesses listed for release 1.2 stand at both grades: `GRADE` at `pnc` reads like an unmapped address; a
  deadline rate off by one is caught only by `dr6`'s longest deadline; the largest-delay sweep runs at one lane phase, 9
  and 20 cycles inside the bound; the test-mode case cannot tell the bypassed reset release from the synchronized one;
  the model's nominal sweep time is a fit (8,250 + trace window, within 4.7 cycles).
- The read-bit check judges slack and the cells between pin and register, not the register's row.

## Building and testing

The test command is `make ci`, which runs what CI runs, in four steps: the 1.4, 1.2, 1.1 and 1.0 sources derived from
the patches; the sign-off of the sources (lock, design, bench, coverage and mutants) at 8.7 ns and at 7.5 ns, side by side
with both grades' layouts of release 1.5 (`make gds`: the flow from synthesis through 1.0, the 1.1 change and the
metal-only 1.2, each to its release checksum, and the 1.5 change; `make gds-133`: the grade's 1.4 flow to its checksum
and its 1.5 change); both grades' hand-off views beside the early sign-off of each grade on its final DEF
(`signoff run --early`: constraints, exceptions and taps) and the equivalence checker's proof that each grade's routed
netlist equals the RTL (`make equiv-routed`, with `GRADE=133` for the grade); and every own check of both layouts after
its bad case (`make -j4 checks`, four at a time) beside the sign-off of both routed layouts' slack, clocks, electrical
limits, committed views and frozen boundary. The flows keep their pinned eight threads, so running side by side changes
their time and not their results. The four steps took 805 s (13 minutes 25 seconds) on a clean clone of commit 1ee7686 with an empty home folder and the machine otherwise idle, and 839 s at commit 1758d3d beside a whole sign-off of `pnc`. Releases 1.3 and 1.4 are built by `make release-1.3` and
`make release-1.4` alone.
`make signoff` rebuilds both grades from a clean checkout to GDS and, for each in turn, runs the whole sign-off and then
the project's own checks, each after a bad case that it must fail (`make signoff-layout GRADE=115` or `GRADE=133` runs
one). `make views` builds the hand-off views and `make update-views` copies the text views into `views/`, and
`views/pnc133/` with `GRADE=133`. `make release-1.4` rebuilds 1.0, 1.1, 1.2, the 1.3 grade and the 1.4 grade and checks
each final DEF against its release checksum (`make release-1.3` stops after 1.3), and `make release-1.5` goes on to both
1.5 layouts and checks them against the DEFs of run 029. `make image-reset-change` draws the nets that the 1.5 change routed again (`doc/reset_change.png`).

The project needs the installed `signoff` command (the sign-off), the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, OpenSTA, Verilator and KLayout. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, release notes, pictures |
| `rtl/` | the Verilog of release 1.5 of both grades, one module per file, the grade chosen by `PNC_GRADE` |
| `model/`, `tb/` | the reference model and the top-level testbench of both grades, and `tb/pending` |
| `eco/r1_1/` | release 1.1 as patches on 1.0 (RTL, model, bench, tests), which make takes off to derive the 1.0 sources, the functional ECO script with its cone generator, and the spare-cell script that the grade calls too |
| `eco/r1_2/` | release 1.2 as patches on 1.1, which make takes off the 1.2 sources to derive the 1.1 sources, and the metal-only change: net query, change script, DEF splice |
| `eco/r1_3/` | the grade `pnc133` as patches on 1.2 (written by `scripts/release_patches.sh`), which make takes off the 1.4 sources to derive the 1.2 sources |
| `eco/r1_5/` | release 1.5 as a patch on 1.4, which make takes off the current sources to derive the 1.4 sources, and the script that makes the reset synchronizer repair on the released 1.2 and 1.4 layouts |
| `constraints/` | constraints for the `func` and `shift` modes, the core period set by `CORE_PERIOD` |
| `flow/` | floorplan, pins, power grid, fences, scan, clock tree, routing, post-route ECO, view and picture scripts and settings; `flow/pnc133/` holds the grade's settings, make rules and hooks (revision ties, read registers at the SRAM pins, spare cells, early SRAM clock branch, trunk) |
| `scripts/` | the project's own checks (floorplan, lane spread, clock tree, hand-off SDC, timing model, boundary against the released views, abstract pins, SRAM read bits, spare cells, masks), their bad cases, and the closure, power-source and power-split reports |
| `views/` | the committed text views of release 1.5, those of the grade's 1.5 in `views/pnc133/`, and those of earlier releases in `views/release-1.0/` to `views/release-1.4/` |
| `tests/` | the floorplan check's bad case, the reset-state, reset-release and scan-shift benches, and the planted faults |
| `signoff/` | sign-off configurations of both grades (`pnc.toml`, `pnc133.toml`, with `common.toml`), locked limits, deck settings and the power sources |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | what is particular to the synthesis, layout, simulation and equivalence tools |
