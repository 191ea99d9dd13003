# Sicamous-PNC

Sicamous-PNC is the frequency-sweep phase-noise compensator of a chirped-pulse phase-OTDR interrogator. It captures the
measurement trace and the reference-arm beat from two forwarded-clock DDR ADC lanes, estimates the sweep phase from the
reference (Hilbert filter, CORDIC, unwrap, deskew and integration), builds a 32-tap complex replica, compresses the trace
in four MAC lanes, removes each range bin's residual phase and streams I and Q. It is one flat IHP SG13G2 block (`pnc`) with
seven SRAMs and a 115 MHz core clock.

![Routed layout of pnc](doc/layout.png)

**Status: not signed off.** The block is routed to GDS, but no whole sign-off run has finished yet (see `runs/`).

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| setup at slow (1.08 V, 125 C) with 5% OCV, func | met | +1.66 ns worst slack | sign-off run on the first routed layout (RTL of bf20878, flow of 86f4ab3), timing part; the run did not finish |
| hold at slow and fast, func | met | +0.75 ns slow, +0.26 ns fast | same run |
| setup and hold, shift | met | +11.80 ns setup slow, +0.06 ns hold fast | same run |
| core clock skew and insertion at slow, SRAM pins included | 0.6 ns, 2.7 ns | 0.171 ns, 1.900 ns | own clock-tree check, same layout |
| lane data-minus-clock spread, each corner | 0.35 ns | 0.019 / 0.025 ns slow, 0.011 / 0.013 ns fast (lane A / B) | own lane-spread check, same layout |
| whole sweep (trigger to last stream word) | 11,500 cycles | 10,605 cycles | bench `workload`, commit bf20878 |
| kernel ready after the last reference sample | 200 cycles | 69 cycles | bench `workload`, commit bf20878 |
| logic cells (buffers, ties and SRAMs aside) | about 31,000 planned, 62,000 ceiling | 41,367 at four MAC lanes | synthesis, commit e1399de |
| starting utilization | 52% | 52.4% (0.754 mm2 cells, 0.667 mm2 SRAMs, 2.711 mm2 core) | floorplan check, CI run on commit 86f4ab3 |
| outline | 2:1 | 2,388.96 x 1,194.48 um die | same |
| scan chains | 8, flushed | 141, 141, 942 or 943 flops, pattern returned | own scan shift check on the routed netlist |
| static IR drop per rail | 3% | not yet judged (the sign-off run did not finish) | |
| DRC, LVS, antennas | clean | not yet judged (the sign-off run did not finish) | |

The timing figures come from the report files of a whole sign-off run that was still in the kit's extra DRC rules after
three hours, so it gave no verdict. They are figures of the run, not a sign-off.

## Building and testing

The test command is `make ci`, which runs what CI runs: the sign-off of the sources (lock, design and bench), synthesis and
the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout
and the floorplan check. `make signoff` rebuilds the block from a clean checkout to GDS and runs the whole sign-off and the
project's own checks.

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
| `scripts/` | the project's own checks: floorplan, lane spread, clock tree |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | what is particular to the synthesis, layout, simulation and equivalence tools |
