# Sicamous-PNC

Sicamous-PNC is the frequency-sweep phase-noise compensator of a chirped-pulse phase-OTDR interrogator. It captures the
measurement trace and the reference-arm beat from two forwarded-clock DDR ADC lanes, estimates the sweep phase from the
reference (Hilbert filter, CORDIC, unwrap, deskew and integration), builds a 32-tap complex replica, compresses the trace
in four MAC lanes, removes each range bin's residual phase and streams I and Q. It is one flat IHP SG13G2 block (`pnc`) with
seven SRAMs and a 115 MHz core clock.

![Routed layout of pnc](doc/layout.png)

**Status: SIGNOFF PASS.** `make signoff` at commit 461161f rebuilt the layout and gave SIGNOFF PASS with the figures
recorded in `runs/signoff.csv` (run record: `runs/005-first-signoff.rst`). The kit's extra DRC rules were left out
(`[decks] extra_rules = false`), as a release run of a block this size also does. A release run
(`signoff run signoff/pnc.toml --release`) at commit 0dc3ff5 on the same layout also passed.

**RTL freeze** is declared at commit bf20878, the last RTL change. The frozen netlist (41,367 logic cells) at 52% starting
utilization gives a core of 2,328.48 x 1,164.24 um and a die of 2,388.96 x 1,194.48 um (2.854 mm2). An RTL change now
needs a reason from a report, a review finding or a failing test.

## Targets and results

All figures below come from `make signoff` at commit 461161f (RTL of bf20878): the whole sign-off run and the own checks
on the layout that it rebuilt. The recorded run on the layout of commit 85cc419 gave the same figures.

| target | limit | result | source |
|---|---|---|---|
| setup, func, at slow (1.08 V, 125 C) | met at 8.7 ns | +0.926 ns worst slack | sign-off, slack |
| hold, func, at slow and fast | met | +0.131 ns slow, +0.040 ns fast | sign-off, slack |
| recovery and removal, func | met | +1.664 ns recovery slow, +0.264 ns removal fast | sign-off, slack |
| setup and hold, shift at 40 ns | met | +13.344 ns setup slow, +0.040 ns hold fast | sign-off, slack |
| core clock skew and insertion at slow, SRAM pins included | 0.6 ns, 2.7 ns | 0.171 ns, 1.900 ns | own clock-tree check |
| lane data-minus-clock spread, each corner, windows met | 0.35 ns | 0.019 / 0.025 ns slow, 0.011 / 0.013 ns fast (lane A / B) | own lane-spread check |
| whole sweep (trigger to last stream word) | 11,500 cycles | 10,605 cycles | bench `workload`, sign-off goals |
| kernel ready after the last reference sample | 200 cycles | 69 cycles | bench `workload`, sign-off goals |
| logic cells (buffers, ties and SRAMs aside) | 41,400 planned (first estimate 31,000, growth in five units: Sicamous-PNC specification, Size), 62,000 ceiling | 41,367 at four MAC lanes | sign-off, size |
| starting utilization | 52% | 52.4% (0.754 mm2 cells, 0.667 mm2 SRAMs, 2.711 mm2 core) | own floorplan check |
| outline | 2:1 | 2,388.96 x 1,194.48 um die | own floorplan check |
| scan chains | 8, flushed | 141, 141, 942 or 943 flops, pattern returned | own scan shift check on the routed netlist |
| four-state outputs after reset | none unknown | none unknown, RTL and synthesis netlist | own reset-state check |
| bench coverage | 90% lines and branches | 99.5% lines, 99.2% branches, no exclusions | sign-off, coverage |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (four survivors that change no output, listed in `runs/003-mutants.rst`) | sign-off, mutants |
| static IR drop per rail | 3% | 0.097% VDD, 0.091% VSS | sign-off, ir |
| DRC, LVS, antennas | clean | clean (extra DRC rules not run) | sign-off, drc, lvs, antenna |
| power, workload at typical | not bounded | 44.3 mW | sign-off, power |

## Building and testing

The test command is `make ci`, which runs what CI runs: the sign-off of the sources (lock, design, bench, coverage and
mutants), synthesis and the flow through global placement, equivalence of the placed netlist with the RTL, the early
sign-off of the placed layout, the floorplan check, the flow on to GDS and the hand-off views, every own check after its
bad case, and the sign-off of the routed layout's slack, clocks and electrical limits. It took 10 minutes on a clean clone
(commit 0442d9c), beside a whole sign-off run. `make signoff` rebuilds the block from a clean checkout to GDS and runs
the whole sign-off and then the project's own checks, each after a bad case that it must fail.

The project needs the installed `signoff` command (the sign-off), the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Verilator and KLayout. The synthesis, layout, simulation and equivalence tools, their versions and
the step each one runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | the Verilog, one module per file |
| `model/`, `tb/` | the reference model and the top-level testbench |
| `constraints/` | constraints for the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, fences, scan, clock tree and routing scripts and settings |
| `scripts/` | the project's own checks (floorplan, lane spread, clock tree) and their bad cases |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | what is particular to the synthesis, layout, simulation and equivalence tools |
