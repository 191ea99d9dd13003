# Sicamous-PNC

Sicamous-PNC is the frequency-sweep phase-noise compensator of a chirped-pulse phase-OTDR interrogator. It captures the
measurement trace and the reference-arm beat from two forwarded-clock DDR ADC lanes, estimates the sweep phase from the
reference (Hilbert filter, CORDIC, unwrap, deskew and integration), builds a 32-tap complex replica, compresses the trace
in four MAC lanes, removes each range bin's residual phase and streams I and Q. It is one flat IHP SG13G2 block (`pnc`) with
seven SRAMs, a 115 MHz core clock, two 50 MHz DDR lane clocks and a 25 MHz scan clock.

![Routed layout of pnc after the post-route ECO](doc/layout.png)

## Targets and results

Every figure comes from the release run at commit 6b6bc7f (RTL of bf20878): `make signoff` from a clean checkout with
an empty build folder, which rebuilt the layout to GDS with the post-route ECO, ran the whole sign-off (SIGNOFF PASS) and
then the project's own checks. The sign-off figures equal those recorded in `runs/signoff.csv` by the whole run with
`--record` at commit a3eb000 on the same layout. Run record: `runs/011-release.rst`.

| target | limit | result | source |
|---|---|---|---|
| setup, func, slow (1.08 V, 125 C) | met at 8.7 ns | +0.926 ns (`u_resid_ram` read data); +1.115 typical, +1.146 fast | sign-off, slack |
| hold, func | met | +0.193 ns slow, +0.142 typical, +0.102 fast | sign-off, slack |
| recovery and removal, func | met | +1.664 ns recovery slow, +0.264 ns removal fast | sign-off, slack |
| setup and hold, shift at 40 ns | met | +11.798 ns recovery and +13.344 ns setup slow, +0.098 ns hold fast | sign-off, slack |
| core clock skew and insertion, SRAM pins included | 0.6 ns, 2.7 ns | 0.171 / 1.900 ns slow, 0.099 / 1.197 typical, 0.084 / 0.821 fast | own clock-tree check |
| port register skew | 0.5 ns core, 0.6 ns lanes | 0.040 ns core, 0.298 / 0.308 ns lanes A / B (slow) | sign-off, clocks |
| lane data-minus-clock spread, windows met | 0.35 ns | 0.019 / 0.025 ns slow, 0.018 / 0.021 typical, 0.011 / 0.013 fast (lane A / B) | own lane-spread check |
| whole sweep (trigger to last stream word) | 11,500 cycles | 10,605 cycles | bench `workload`, sign-off goals |
| kernel ready after the last reference sample | 200 cycles | 69 cycles | bench `workload`, sign-off goals |
| logic cells (buffers, ties and SRAMs aside) | 41,400 planned (first estimate 31,000, growth in five units: Sicamous-PNC specification, Size), 62,000 ceiling | 41,367 at four MAC lanes | sign-off, size |
| starting utilization | 52% | 52.4% (0.754 mm2 cells, 0.667 mm2 SRAMs, 2.711 mm2 core); 54.3% after the tree, repair and ECO | own floorplan check; sign-off, placement |
| outline, die area | 2:1, at most 2,854,000 um2 | 2,388.96 x 1,194.48 um, 2,853,565 um2 | own floorplan check; sign-off, goals |
| scan chains | 8, flushed | 141, 141, 942 or 943 flops, pattern returned | own scan-shift check on the routed netlist |
| four-state outputs after reset | none unknown | none unknown, RTL and synthesis netlist | own reset-state check |
| bench coverage | 90% lines and branches | 99.5% lines, 99.2% branches, no exclusions | sign-off, coverage |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 (four survivors that change no output, `runs/003-mutants.rst`) | sign-off, mutants |
| planted faults of this block | each caught | 6 of 6 (`runs/008-faults.rst`) | sign-off, faults |
| static IR drop per rail | 3% | 0.097% VDD, 0.094% VSS; 0.23% with feeds at the north and south edges only | sign-off, ir; `runs/010-ir-sensitivity.rst` |
| DRC, LVS, antennas | clean | clean (the kit's extra DRC rules not run) | sign-off, drc, lvs, antenna |
| power, workload at typical | not bounded | 44.3 mW | sign-off, power |
| hand-off views | read alone, match the block | both SDCs read cleanly; models within 25 ps of the routed netlist at three corners; committed views equal the rebuilt ones | own SDC and model checks; sign-off, rebuilt |

## Release 1.0

Release 1.0 is declared at commit 6b6bc7f. From a clean checkout with `build/` empty, `make signoff` and
`signoff run signoff/pnc.toml --release` both gave SIGNOFF PASS (`runs/011-release.rst`, with the times, report excerpts
and the checksums of the GDS, netlist and parasitics). The release notes for the chip team are in `doc/release_notes.rst`,
and what the chip must provide, in figures, is in `doc/integration.rst`.

Closed: every sign-off check in both modes at every corner; a scripted post-route ECO (`flow/eco.tcl`, `make eco`) that
restored the 0.1 ns hold margin into the SRAMs (trace RAMs from +0.040 to +0.102 ns at fast) with setup unchanged; the
lane report at three corners; hand-off views at three corners with both modes' plain SDC, each checked against the block;
the closure record (`runs/009-closure.rst`: the block would close at 7.774 ns, bound by the SRAM read); six planted faults.

Open, with reasons:

- The kit's extra DRC rules are not run (`extra_rules = false`): they run on one core and had not ended after three hours.
- The DRC check leaves out the density rules and takes the SRAMs as the kit's black boxes.
- Glitch power is not estimated: the power comes from a workload run without cell delays.
- Hold in shift mode at fast is +0.098 ns at five tester-port ends (`reg_wdata[26]` and others), under the flow's own
  0.1 ns margin though met: the ECO times those ports from a reference register 1.8 ps later than the sign-off's.
- The IR sensitivity runs used the layout before the ECO (26 buffers fewer); the drop with the chip's own grid is the
  chip's.
- The RTL comparison rests on random cycles for 447 of 19,586 points; the shift-mode reset crossing is listed with its
  reason, not verified; lane B's test-mode reset bypass is not exercised by the bench; four mutants survive that change no
  output; the binary FIFO pointer fault is caught by its register name only.
- Logic cells are a third above the first estimate of 31,000, within the 62,000 ceiling.

**RTL freeze** is declared at commit bf20878, the last RTL change. An RTL change needs a reason from a report, a review
finding or a failing test.

## Building and testing

The test command is `make ci`, which runs what CI runs: the sign-off of the sources (lock, design, bench, coverage and
mutants), synthesis and the flow through global placement, equivalence of the placed netlist with the RTL, the early
sign-off of the placed layout, the floorplan check, the flow on to GDS with the post-route ECO and the hand-off views,
every own check after its bad case, and the sign-off of the routed layout's slack, clocks, electrical limits and committed
views. It took 12 minutes 51 seconds on a clean clone with an empty home folder (commit 890113b), eight steps passed.
`make signoff` rebuilds the block from a clean checkout to GDS and runs the whole sign-off and then the project's own
checks, each after a bad case that it must fail. `make views` builds the hand-off views and `make update-views` copies
the text views into `views/`.

The project needs the installed `signoff` command (the sign-off), the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, OpenSTA, Verilator and KLayout. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, release notes |
| `rtl/` | the Verilog, one module per file |
| `model/`, `tb/` | the reference model and the top-level testbench |
| `constraints/` | constraints for the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, fences, scan, clock tree, routing, post-route ECO and view scripts and settings |
| `scripts/` | the project's own checks (floorplan, lane spread, clock tree, hand-off SDC, timing model, spare cells), their bad cases, and the closure and power-source reports |
| `views/` | the committed text views: abstract, timing models at three corners, hand-off SDC of both modes |
| `tests/` | the floorplan check's bad case, the reset-state and scan-shift benches, and the planted faults |
| `signoff/` | sign-off configuration, locked limits and the power sources |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | what is particular to the synthesis, layout, simulation and equivalence tools |
