# Sicamous-PNC

Sicamous-PNC is the frequency-sweep phase-noise compensator of a chirped-pulse phase-OTDR interrogator. It captures the
measurement trace and the reference-arm beat from two forwarded-clock DDR ADC lanes, estimates the sweep phase from the
reference (Hilbert filter, CORDIC, unwrap, deskew and integration), builds a 32-tap complex replica, compresses the trace
in four MAC lanes, removes each range bin's residual phase and streams I and Q. It is one flat IHP SG13G2 block (`pnc`) with
seven SRAMs, a 115 MHz core clock, two 50 MHz DDR lane clocks and a 25 MHz scan clock.

Release 1.4 is declared. It brings the grade `pnc133` within 1.2's workload power of 45.0 mW by clock gates put in at
synthesis: its layout meets that (43.84 mW), keeps 1.3's function, registers, outline, pins and port budgets, and has its core
clock insertion within 9 ps of 1.2's. From a clean checkout of commit d630837 with `build/` empty, `make signoff` gave
SIGNOFF PASS for `pnc` and for `pnc133` (33 passed each, with their own checks after them), and
`signoff run signoff/pnc133.toml --release` gave SIGNOFF PASS (`runs/028-release-1-4.rst`). The kit's extra DRC
rules, run alone on the same layout, passed with no marker (`runs/014-extra-drc.rst`). Release 1.3
(commit 59f5bc1, `runs/024-release-1-3.rst`) still rebuilds with `make release-1.3`.
Release 1.2, unchanged, is the 115 MHz block: the 1.1 layout with one change made in metal and vias alone
(`STATUS.TRIGGER_DROPPED`, revision byte 0x03), from seven of the spare cells that 1.1 placed for that purpose. The grade
`pnc133` is the same RTL laid out again for a 133.3 MHz core clock (12 kHz pulse rates), on the 1.2 outline and pins, so
the chip takes either. The figures right below are those of release 1.2.

![Routed layout of pnc release 1.2](doc/layout.png)

## Targets and results

The sign-off figures come from the whole run with `--record` at commit 866b5a2 on the release 1.2 layout (SIGNOFF PASS,
32 passed, the record written to `runs/signoff.csv`). The release run at commit 226e9fb rebuilt the same layout from a clean checkout with
`make signoff` and then ran `signoff run signoff/pnc.toml --release` on it (`runs/017-release-1-2.rst`). Figures of the
project's own checks come from `make checks` on the same layout. The 1.1 figure stands in brackets where it moved.

| target | limit | result | source |
|---|---|---|---|
| setup, func, slow (1.08 V, 125 C) | met at 8.7 ns | +0.925 ns (`u_resid_ram` read data); +1.115 typical, +1.146 fast | sign-off, slack |
| hold, func | met | +0.193 ns slow, +0.142 typical, +0.102 fast | sign-off, slack |
| recovery and removal, func | met | +1.621 ns recovery slow (1.619), +0.264 ns removal fast | sign-off, slack |
| setup and hold, shift at 40 ns | met | +11.752 ns recovery and +13.341 ns setup slow, +0.099 ns hold fast (0.098) | sign-off, slack |
| core clock skew and insertion, SRAM pins included | 0.6 ns, 2.7 ns | 0.172 / 1.901 ns slow, 0.099 / 1.197 typical, 0.084 / 0.822 fast | own clock-tree check |
| port register skew | 0.5 ns core, 0.6 ns lanes | 0.043 ns core, 0.298 / 0.308 ns lanes A / B (slow) | sign-off, clocks |
| lane data-minus-clock spread, windows met | 0.35 ns | 0.019 / 0.025 ns slow, 0.018 / 0.021 typical, 0.011 / 0.013 fast (lane A / B) | own lane-spread check |
| whole sweep (trigger to last stream word) | 11,500 cycles | 10,605 cycles, also read from `SWEEP_CYCLES` | bench `workload`, sign-off goals |
| kernel ready after the last reference sample | 200 cycles | 69 cycles | bench `workload`, sign-off goals |
| logic cells of the synthesis (buffers, ties and SRAMs aside) | 41,400 planned, 62,000 ceiling | 42,032 (41,833), from the 1.2 synthesis; the layout has no cell added or removed | sign-off, size |
| outline, die area | 2:1, at most 2,854,000 um2 | 2,388.96 x 1,194.48 um, 2,853,565 um2, unchanged | sign-off, goals and frozen |
| released boundary: ports, pins, pin order, outline, base layers | unchanged | 0 changes; no cell moved or resized, and the revision tie pair counted as 1 added and 1 removed | sign-off, frozen |
| released boundary: masks | metal and vias only | base layers identical; Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ | own mask comparison against the 1.1 GDS |
| released boundary: nets routed again | the changed nets alone | 22 (15 released, 7 new); no other net moved | sign-off, frozen; `runs/016-metal-only-change.rst` |
| released boundary: port timing against the 1.1 models | 25 ps | within 2.9 ps at slow, 1.7 typical, 0.9 fast | own boundary check |
| released boundary: core clock insertion against 1.1 | 20 ps | 0, 0, 0 ps at slow, typical, fast | own boundary check |
| spare cells | a cluster within about 150 um | 95 clusters, 7 spares used and 753 free; row positions within 139.9 um of a cluster, and within 168.3 um of a free NAND2, MUX2, a21o and flip-flop | own spare check |
| equivalence with the 1.2 RTL | proved | `equiv` 6 of 6; `rtl` 7 of 7, 445 of 19,889 points on random cycles | sign-off, equiv and rtl |
| scan chains | 8, flushed | 141, 141, 958 to 960 flops (`scan_in[6]` one longer), pattern returned | own scan-shift check on the routed netlist |
| four-state outputs after reset | none unknown | none unknown, 1.2 RTL and synthesis netlist | own reset-state check |
| bench coverage | 90% lines and branches | 99.5% lines, 99.2% branches, no exclusions | sign-off, coverage |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | sign-off, mutants |
| planted faults of this block | each caught | 7 of 7, the binary FIFO pointer by the bench's pointer checker too | sign-off, faults |
| static IR drop per rail | 3% | 0.097% VDD, 0.089% VSS | sign-off, ir |
| DRC, LVS, antennas | clean | clean; the kit's extra rules clean too (862 rules, run alone on the 1.2 layout) | sign-off, drc, lvs, antenna; `runs/014-extra-drc.rst` |
| power, workload at typical | not bounded | 45.0 mW | sign-off, power |
| hand-off views | read alone, match the block | both SDCs read cleanly with min and max on every port; models within 25 ps of the routed netlist at three corners; committed views equal the rebuilt ones | own SDC and model checks; sign-off, rebuilt |

## Release 1.2

Release 1.2 is declared at commit 226e9fb: from a clean checkout with `build/` empty, `make signoff` and
`signoff run signoff/pnc.toml --release` both gave SIGNOFF PASS (33 passed), with `[frozen]` (base layers among the kept),
`equiv` and `rtl` among the checks passed. **RTL freeze** of 1.2 is at commit ceacca3, which added the flag to
`rtl/reg_if.v` and `rtl/sweep_ctrl.v`. The reason for the change is the release job itself: the host saw a dropped trigger
only by comparing reads of the wrapping `TRIG_DROPPED`, and asked for a flag that it can clear.

- The change: `STATUS[9]` `TRIGGER_DROPPED` is set when `TRIG_DROPPED` counts a dropped trigger and cleared by a write of
  one to bit 9, and a drop at the clearing edge wins. `ID` reads 0x504E4303 (Sicamous-PNC specification, Trigger, and
  Sicamous-PNC interface, Registers).
- The layout: `make` rebuilds 1.0 and 1.1 and checks the 1.1 final DEF against its release checksum (SHA-256
  `3d6eb2f49b085c56...`). The metal-only stage (`eco/r1_2/metal.tcl`) finds the nets that the change needs by their
  function in the 1.1 netlist, wires the flag from the NAND2, inverter, MUX2, a21o and flip-flop of cluster `x08_y04` and its
  read path from the MUX2 and a21o of cluster `x05_y04`, moves revision bit 0 to its tie-high spare, and routes the 22
  changed nets with every other wire held (`runs/016-metal-only-change.rst`, picture `doc/metal_change.png`).
- The masks that change are Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Every base layer and Metal1 is the same as in 1.1 (`make check-masks`).
- The sign-off configuration `signoff/pnc.toml` signs off 1.2: `[frozen]` starts from the 1.1 final DEF and keeps ports,
  pins, pin order, outline and base layers, and `files.synth` is the 1.2 synthesis, against which `equiv` and `rtl`
  prove the rewired layout.
- The boundary is that of 1.1, whose views the chip holds (`views/release-1.1/`): every port within 2.9 ps of the 1.1
  model and the core clock insertion unchanged.
- Earlier releases stay buildable: `make release-1.0` and `make release-1.1` rebuild them from the derived sources and
  check their checksums. Their records are `runs/011-release.rst` and `runs/015-release-1-1.rst`.

The release notes for the chip team are in `doc/release_notes.rst`, and what the chip must provide, in `doc/integration.rst`.

Open, with reasons:

- Shift-mode hold at the fast corner is +0.099 ns at the tester-port ends, met but under the flow's own 0.1 ns margin, as
  in 1.1 (`runs/013-port-reference.rst`).
- Around cluster `x08_y04`, 52 of the sampled row positions lie up to 168.3 um from the nearest free NAND2, MUX2, a21o
  and flip-flop, since that cluster gave its own. Every row position still has a cluster within 139.9 um.
- The DRC check leaves out the density rules and takes the SRAMs as the kit's black boxes. Glitch power is not estimated.
- The pointer checker of the FIFO crossings runs as an own check, because the sign-off's bench may not bind into the
  design; it sees the RTL only.
- The RTL comparison rests on random cycles for 445 of 19,889 points; the shift-mode reset crossing is listed with its
  reason, not verified; one mutant of each draw survives that changes no output.
- Since the grade's bench, the bench also clears the flag from `core_rst_n` in test mode and drops a trigger as
  `TRIG_DROPPED` wraps; the 1.2 release runs did not. The test-mode case cannot tell the bypassed reset release from the
  synchronized one, since the asynchronous assertion clears the flag in either.

## Grade pnc133

The grade is the 1.2 design laid out again for a 7.5 ns core clock, on the 1.2 outline, ports, pins and pin order
(Sicamous-PNC specification, Grade pnc133), so the chip can take it in 1.2's place. One RTL source serves both grades:
the define `PNC_GRADE`, which `design.json` (115) and `design133.json` (133) name, sets the window deadline rate (2,473
or 2,867 core cycles per 1,024 samples) and the `GRADE` register at 0x017 (0 or 1). At 115 the sources synthesize to the
1.2 netlist byte for byte (`make check-grade-115`). The grade is configured in `signoff/pnc133.toml` with its locked
limits `signoff/pnc133.limits.toml`; both grades share `signoff/common.toml` and one constraints source with the core
period as its parameter (`CORE_PERIOD`). **RTL freeze** of the grade is at commit bff0b44, the last change to `rtl/`.

The current grade is release 1.4 (`G133_RELEASE=1.4`, the default). It builds in `build/pnc133` (`make gds-133`), with its
settings and hooks in `flow/pnc133/`, and `GRADE=133` gives `make views`, `checks` and `signoff-layout` its layout. Its
views are in `views/pnc133/`. Release 1.3 of the grade rebuilds in `build/pnc133-r1_3` under `make release-1.3` alone,
and its views are kept in `views/release-1.3/`. The synthesis of 1.4 puts clock gates on the registers of `u_sweep_ctrl`,
`u_reg_if`, `u_resid_gen` and `u_kernel_gen` (Sicamous-PNC specification, Power of the grade); `tools/README.rst` tells
how, and `runs/025-grade-133-power-trial.rst` the per-unit power of 1.3 and the trials. The post-route ECO sizes twelve
core-clock buffers and gives the rotator's clock gate a buffer of its own, which brings the insertion back within 25 ps
of 1.2's (`runs/027-grade-133-release-1-4-insertion.rst`).

![Routed layout of the grade pnc133, release 1.4](doc/layout_pnc133.png)

The 1.4 figures come from the whole sign-off with `--record` on the layout of commit 3a974cd, whose final DEF is
`a65e0125eeef315a...` (`runs/027-grade-133-release-1-4-insertion.rst`), from `make checks GRADE=133` on the same layout,
and `make release-1.4`, which rebuilt that DEF and those of 1.0 to 1.3 to their checksums; the release run at commit
d630837 rebuilt the same DEF from a clean checkout (`runs/028-release-1-4.rst`).

| target | limit | result | source |
|---|---|---|---|
| workload power, typical, 7.5 ns | 45.0 mW | 43.84 mW (53.20 in 1.3): flops 16.68, clock tree 7.99, SRAMs 8.81, other logic 9.74, gates 0.62 | sign-off, power and goals; `scripts/power_split.py` |
| power on the choosing run (`dr6_clock_stop`) | reported | 46.97 mW (56.33 on the 1.3 layout) | `signoff/pnc133_choosing_run.toml`, power alone |
| setup, func, slow, and hold, both modes | met; hold margin 0.1 ns | +0.383 ns setup; hold +0.100 ns in func, +0.0986 ns in shift at fast (`reg_wdata[27]`, 1.4 ps under the flow's margin, listed below); 42 of 42 slack items | sign-off, slack |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 passed (levels and record not applicable), planted faults 13 of 13 | sign-off |
| core clock insertion against 1.2 | 25 ps | 1.902 / 1.206 / 0.822 ns, +1 / +9 / 0 ps at slow / typical / fast | own clock-tree and boundary checks |
| core clock skew with SRAM pins | 0.6 ns | 0.404 / 0.265 / 0.197 ns | own clock-tree check |
| clock gates | test enable on `scan_en`; listed registers ungated; 8 bits and one buffer level | 222 gates on 1,598 bits, 83.5% of flops behind a gate; 1,075 listed registers ungated; 30 gates with far-apart registers keep the builder's tree | own check `check-clock-gates-133` |
| gate open share | reported | 10.2% of edges on the mean on `workload`, 10.1% on the choosing run; 17 gates open on over half | `scripts/gate_open_share.py` |
| clocks, electrical, gatesim, equivalence | pass | clocks 16 of 16, electrical 19 of 19, gatesim 24 of 24, `equiv` 6 of 6, `rtl` 7 of 7 | sign-off |
| drop-in boundary against the 1.2 final DEF | ports, pins, pin order, outline kept | frozen 4 of 4; 300 pins and 360 shapes equal to 1.2's abstract | sign-off, frozen; own check `check-lef-pins` |
| port timing against the 1.2 and 1.3 models | listed by interface | lanes within 29 ps of both; core ports up to 333 ps (1.2) and 627 ps (1.3) at slow | own check `check-boundary`; integration notes |
| spares, scan, reset state | as 1.3 | 93 clusters, 744 free, revision 0x03; eight chains flushed; reset state clean on RTL and netlist | own checks |
| DRC, LVS, antennas, IR | clean, 3% | clean; the kit's extra DRC rules clean too (862 rules, no marker, 15,483 s, run alone on the 1.4 layout) | sign-off; `runs/014-extra-drc.rst` |

Nothing of release 1.4 is open in the sign-off, the own checks or the kit's extra DRC rules. Listed: one hold end, `reg_wdata[27]` to
`u_reg_if.wdata_pin[27]` in shift mode at the fast corner, reads +0.0986 ns in the sign-off, 1.4 ps under the flow's
margin of 0.1 ns, which the ECO met on its own extraction (run 027). Not run: glitch and shift power, density rules,
DRC inside the SRAMs. Standing from earlier releases:

- The bench weaknesses listed for release 1.2 below stand at both grades: `GRADE` at `pnc` reads like an unmapped
  address; a deadline rate off by one is caught only by `dr6`'s longest deadline; the largest-delay sweep runs at one lane
  phase, 9 and 20 cycles inside the bound; the test-mode case cannot tell the bypassed reset release from the synchronized
  one; the model's nominal sweep time is a fit (8,250 + trace window, within 4.7 cycles); four mutant survivors stand.
- The read-bit check judges slack and the cells between pin and register, not the register's row.

The closure-path report times as the sign-off does (the SPEF read before the constraints, the grade's period passed)
and reads `scan_in[5]` at +0.117 ns of shift hold on the 1.3 grade, as the sign-off does. Release 1.3's figures are in
`runs/023-grade-133-signoff.rst` and `runs/024-release-1-3.rst`.

## Building and testing

The test command is `make ci`, which runs what CI runs: the 1.2, 1.1 and 1.0 sources derived from the patches; the
sign-off of the sources (lock, design, bench, coverage and mutants) at 8.7 ns and at 7.5 ns, side by side with the flow
from synthesis through 1.0 and the 1.1 change to the metal-only 1.2 with the release checksums of 1.0, 1.1 and 1.2 and
with the current grade's flow to its GDS; both grades' hand-off views beside the equivalence of the routed 1.2 netlist
with its RTL; and every own check of both layouts after its bad case (`make -j4 checks`, four at a time) beside the
sign-off of both routed layouts' slack, clocks, electrical limits, committed views and frozen boundary. The flows keep
their pinned eight threads, so running side by side changes their time and not their results. The present four steps
took 28 minutes 4 seconds (1,684 s) on a clean clone of commit 1e0fbb9 with an empty home folder, with the kit's extra
DRC rules (two KLayout processes) sharing the machine; it was not repeated on an idle machine. The same work in eight steps,
one after the other, took 53 minutes 16 seconds at commit d630837 on a more loaded machine, and in six steps, with only
the checks and the routed sign-offs side by side, 2,008 s at commit 88e9c0a. Release 1.3 is built by `make release-1.3` alone.
`make signoff` rebuilds both grades from a clean checkout to GDS and, for each in turn, runs the whole sign-off and then
the project's own checks, each after a bad case that it must fail (`make signoff-layout GRADE=115` or `GRADE=133` runs
one). `make views` builds the hand-off views and `make update-views` copies the text views into `views/`, and
`views/pnc133/` with `GRADE=133`. `make release-1.4` rebuilds 1.0, 1.1, 1.2, the 1.3 grade and the 1.4 grade and checks
each final DEF against its release checksum (`make release-1.3` stops after 1.3).

The project needs the installed `signoff` command (the sign-off), the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, OpenSTA, Verilator and KLayout. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, release notes, pictures |
| `rtl/` | the Verilog of release 1.2 and of the grade `pnc133`, one module per file, the grade chosen by `PNC_GRADE` |
| `model/`, `tb/` | the reference model and the top-level testbench of both grades, and `tb/pending` |
| `eco/r1_1/` | release 1.1 as patches on 1.0 (RTL, model, bench, tests), which make takes off to derive the 1.0 sources, the functional ECO script with its cone generator, and the spare-cell script that the grade calls too |
| `eco/r1_2/` | release 1.2 as patches on 1.1, which make takes off the 1.2 sources to derive the 1.1 sources, and the metal-only change: net query, change script, DEF splice |
| `eco/r1_3/` | the grade `pnc133` as patches on 1.2 (written by `scripts/release_patches.sh`), which make takes off the current sources to derive the 1.2 sources |
| `constraints/` | constraints for the `func` and `shift` modes, the core period set by `CORE_PERIOD` |
| `flow/` | floorplan, pins, power grid, fences, scan, clock tree, routing, post-route ECO, view and picture scripts and settings; `flow/pnc133/` holds the grade's settings, make rules and hooks (revision ties, read registers at the SRAM pins, spare cells, early SRAM clock branch, trunk) |
| `scripts/` | the project's own checks (floorplan, lane spread, clock tree, hand-off SDC, timing model, boundary against the released views, abstract pins, SRAM read bits, spare cells, masks), their bad cases, and the closure, power-source and power-split reports |
| `views/` | the committed text views of release 1.2, those of the current grade in `views/pnc133/`, those of the 1.3 grade in `views/release-1.3/`, those of 1.1 in `views/release-1.1/` and those of 1.0 in `views/release-1.0/` |
| `tests/` | the floorplan check's bad case, the reset-state and scan-shift benches, and the planted faults |
| `signoff/` | sign-off configurations of both grades (`pnc.toml`, `pnc133.toml`, with `common.toml`), locked limits, deck settings and the power sources |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | what is particular to the synthesis, layout, simulation and equivalence tools |
