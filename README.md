# Sicamous-PNC

Sicamous-PNC is the frequency-sweep phase-noise compensator of a chirped-pulse phase-OTDR interrogator. It captures the
measurement trace and the reference-arm beat from two forwarded-clock DDR ADC lanes, estimates the sweep phase from the
reference (Hilbert filter, CORDIC, unwrap, deskew and integration), builds a 32-tap complex replica, compresses the trace
in four MAC lanes, removes each range bin's residual phase and streams I and Q. It is one flat IHP SG13G2 block (`pnc`) with
seven SRAMs, a 115 MHz core clock, two 50 MHz DDR lane clocks and a 25 MHz scan clock.

Release 1.1 is the current release: the 1.0 layout with one functional change made as an engineering change on it
(`SWEEP_CYCLES` at 0x016, revision byte 0x02) and spare cells for later metal-only changes.

![Routed layout of pnc release 1.1](doc/layout.png)

## Targets and results

The sign-off figures come from the whole run with `--record` at commit 1599616 on the release 1.1 layout (SIGNOFF PASS,
32 passed, `runs/signoff.csv`). The release run at commit 2adbb9e rebuilt the same layout from a clean checkout with
`make signoff` (SIGNOFF PASS, every own check passed) and then ran `signoff run signoff/pnc.toml --release` on it
(SIGNOFF PASS), with the same figures (`runs/015-release-1-1.rst`). Figures of the
project's own checks come from `make checks` on the same layout. The 1.0 figure stands in brackets where it moved.

| target | limit | result | source |
|---|---|---|---|
| setup, func, slow (1.08 V, 125 C) | met at 8.7 ns | +0.925 ns (`u_resid_ram` read data); +1.115 typical, +1.146 fast | sign-off, slack |
| hold, func | met | +0.193 ns slow, +0.142 typical, +0.102 fast | sign-off, slack |
| recovery and removal, func | met | +1.619 ns recovery slow (1.664), +0.264 ns removal fast | sign-off, slack |
| setup and hold, shift at 40 ns | met | +11.751 ns recovery and +13.341 ns setup slow, +0.098 ns hold fast | sign-off, slack |
| core clock skew and insertion, SRAM pins included | 0.6 ns, 2.7 ns | 0.172 / 1.901 ns slow, 0.099 / 1.197 typical, 0.084 / 0.822 fast | own clock-tree check |
| port register skew | 0.5 ns core, 0.6 ns lanes | 0.042 ns core, 0.298 / 0.308 ns lanes A / B (slow) | sign-off, clocks |
| lane data-minus-clock spread, windows met | 0.35 ns | 0.019 / 0.025 ns slow, 0.018 / 0.021 typical, 0.011 / 0.013 fast (lane A / B) | own lane-spread check |
| whole sweep (trigger to last stream word) | 11,500 cycles | 10,605 cycles, also read from `SWEEP_CYCLES` | bench `workload`, sign-off goals |
| kernel ready after the last reference sample | 200 cycles | 69 cycles | bench `workload`, sign-off goals |
| logic cells (buffers, ties and SRAMs aside) | 41,400 planned, 62,000 ceiling | 41,833 (41,367) | sign-off, size |
| outline, die area | 2:1, at most 2,854,000 um2 | 2,388.96 x 1,194.48 um, 2,853,565 um2, unchanged | sign-off, goals and frozen |
| released boundary: ports, pins, pin order, outline, placement | unchanged | 0 changes; 1,616 cells added, 0 removed, resized or moved | sign-off, frozen |
| released boundary: port timing against the 1.0 models | 25 ps | within 25 ps at typical and fast; at slow 4 slacks of 3 ports at 25.5 to 29.7 ps, listed open | own boundary check |
| released boundary: core clock insertion against 1.0 | 20 ps | +1, 0, +1 ps at slow, typical, fast | own boundary check |
| spare cells | a cluster within about 150 um, 1 to 2% | 95 clusters, row positions within 139.9 um, lane capture and pass-through registers within 120.0 um, 665 logic cells | own spare check |
| equivalence with the 1.1 RTL | proved | `equiv` 6 of 6; `rtl` 7 of 7, 464 of 19,886 points on random cycles | sign-off, equiv and rtl |
| scan chains | 8, flushed | 141, 141, 958 to 960 flops, pattern returned | own scan-shift check on the routed netlist |
| four-state outputs after reset | none unknown | none unknown, 1.1 RTL and synthesis netlist | own reset-state check |
| bench coverage | 90% lines and branches | 99.5% lines, 99.2% branches, no exclusions | sign-off, coverage |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | sign-off, mutants |
| planted faults of this block | each caught | 7 of 7, the binary FIFO pointer by the bench's pointer checker too | sign-off, faults |
| static IR drop per rail | 3% | 0.097% VDD, 0.089% VSS; 0.230% with feeds at the north and south edges only | sign-off, ir; `runs/010-ir-sensitivity.rst` |
| DRC, LVS, antennas | clean | clean; the kit's extra rules clean too (862 rules, run alone) | sign-off, drc, lvs, antenna; `runs/014-extra-drc.rst` |
| power, workload at typical | not bounded | 45.0 mW (44.3) | sign-off, power |
| hand-off views | read alone, match the block | both SDCs read cleanly with min and max on every port; models within 25 ps of the routed netlist at three corners; committed views equal the rebuilt ones; GDS and SPEF rebuild to the same bytes | own SDC and model checks; sign-off, rebuilt |

## Release 1.1

Release 1.1 is declared at commit 2adbb9e: from a clean checkout with `build/` empty, `make signoff` and
`signoff run signoff/pnc.toml --release` both gave SIGNOFF PASS, with `[frozen]`, `equiv` and `rtl` among the 32
checks passed, and the kit's extra DRC rules passed alone on the same layout. Its RTL, model and bench changes stand as
patches in `eco/` on a copy of the 1.0 sources, so `rtl/`, `model/` and `tb/` stay those of 1.0. **RTL freeze** of 1.1 is at commit 6b97ec7, which added
`eco/rtl.patch`; the reason for the change is the release job itself (the host could not see how close a sweep comes to
its 11,500-cycle budget).

- The change: `SWEEP_CYCLES` (0x016) gives the published sweep's time and the longest since reset, and `ID` reads
  0x504E4302, its revision byte from eight tie cells of its own with a spare tie of the other polarity beside each.
- The layout: `make` first rebuilds release 1.0 and checks its routed DEF against the release checksum (SHA-256
  `8405818d6d61f723...`). The functional ECO (`eco/functional.tcl`) then adds the cones of the 100 new registers from the
  1.1 synthesis, the read-data selection and 95 spare clusters to the 1.0 routed database before fill, places them around
  the fixed released cells, stitches the new registers into the six core chains and reroutes only the touched nets. The
  post-route ECO, fill and the final steps follow as for 1.0 (`runs/012-functional-eco.rst`).
- The sign-off configuration `signoff/pnc.toml` signs off 1.1: `[frozen]` starts from the 1.0 database and keeps ports,
  pins, pin order, outline and placement, and `files.synth` is the 1.1 synthesis, against which `equiv` and `rtl` prove
  the patched layout.
- Release 1.0 stays buildable: `make release-1.0` builds its GDS from the committed files and checks its checksum. Its
  text views are kept in `views/release-1.0/`, and its release record is `runs/011-release.rst`.

The release notes for the chip team are in `doc/release_notes.rst`, and what the chip must provide, in `doc/integration.rst`.

Open, with reasons:

- Four port slacks at the slow corner lie 25.5 to 29.7 ps from the 1.0 model, over the 25 ps allowed (`reg_rdata[25]`
  setup and hold, `reg_rdata[29]` setup, `pt_out_data[7]` setup); new wires couple to their output nets. They stand in
  `tb/pending`. Every port is within 25 ps at the typical and fast corners.
- Shift-mode hold at the fast corner is +0.098 ns at five tester-port ends, met but under the flow's own 0.1 ns margin.
  Reaching the margin needs a delay-cell step of 37 to 93 ps at those ports, which the boundary does not allow
  (`runs/013-port-reference.rst`).
- The DRC check leaves out the density rules and takes the SRAMs as the kit's black boxes. Glitch power is not estimated.
- The pointer checker of the FIFO crossings runs as an own check, because the sign-off's bench may not bind into the
  design; it sees the RTL only.
- The RTL comparison rests on random cycles for 464 of 19,886 points; the shift-mode reset crossing is listed with its
  reason, not verified; one mutant of each draw survives that changes no output.

## Building and testing

The test command is `make ci`, which runs what CI runs: the 1.1 sources from the patches, the sign-off of the sources
(lock, design, bench, coverage and mutants), synthesis and the flow through global placement, equivalence of the placed
netlist with the RTL, the early sign-off of the placed layout, the floorplan check, the flow to the 1.0 GDS and on through
the 1.1 change to its GDS and hand-off views, equivalence of the routed 1.1 netlist with its RTL, every own check after
its bad case, and the sign-off of the routed layout's slack, clocks, electrical limits, committed views and frozen
boundary. It took 19 minutes 48 seconds on a clean clone with an empty home folder at commit 2adbb9e (10 steps passed),
while the release run went on beside it. `make signoff` rebuilds the block from a clean checkout to GDS and runs the whole sign-off and then the
project's own checks, each after a bad case that it must fail. `make views` builds the hand-off views and `make
update-views` copies the text views into `views/`.

The project needs the installed `signoff` command (the sign-off), the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, OpenSTA, Verilator and KLayout. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, release notes |
| `rtl/` | the Verilog of release 1.0, one module per file |
| `model/`, `tb/` | the reference model and the top-level testbench of release 1.0, and `tb/pending` |
| `eco/` | release 1.1: the RTL, model, bench and test patches, the 1.1 design description, and the functional ECO script with its cone generator |
| `constraints/` | constraints for the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, fences, scan, clock tree, routing, post-route ECO and view scripts and settings |
| `scripts/` | the project's own checks (floorplan, lane spread, clock tree, hand-off SDC, timing model, boundary against 1.0, spare cells), their bad cases, and the closure and power-source reports |
| `views/` | the committed text views of release 1.1, and those of 1.0 in `views/release-1.0/` |
| `tests/` | the floorplan check's bad case, the reset-state and scan-shift benches, and the planted faults |
| `signoff/` | sign-off configuration, locked limits, deck settings and the power sources |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | what is particular to the synthesis, layout, simulation and equivalence tools |
