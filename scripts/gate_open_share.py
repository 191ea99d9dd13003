#!/usr/bin/env python3
"""Usage: gate_open_share.py ACTIVITY.tcl [ACTIVITY.tcl]

The open share of each clock gate, from the sign-off's activity annotation of a power run: the
gated clock's toggle rate over that of the gate's clock pin, which is the share of clock edges that
the gate passes. Prints a summary by unit for each run, the gates of synthesis (named clockgate)
apart from those of the RTL, and the gates open on more than half of the edges."""
import re
import statistics
import sys

PIN = re.compile(r'^set "::so::activity\((.*)\.(CLK|GCLK)\)" \{(\S+) (\S+)\}')


def read(path):
    pins = {}
    with open(path) as annotation:
        for line in annotation:
            found = PIN.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                pins.setdefault(name, {})[found.group(2)] = float(found.group(3))
    gates = {}
    for name, rates in pins.items():
        if "GCLK" not in rates:
            continue
        if not rates.get("CLK"):
            raise SystemExit(f"{path}: gate {name} has no clock toggle rate")
        gates[name] = rates["GCLK"] / rates["CLK"]
    if not gates:
        raise SystemExit(f"{path}: no clock gate in the annotation")
    return gates


def summary(label, gates):
    units = {}
    for name, share in gates.items():
        kind = "synthesis" if "clockgate" in name else "unit"
        units.setdefault((name.split(".")[0], kind), []).append(share)
    print(f"{label}")
    print(f"  {'unit':16s} {'gates':>6s} {'kind':>10s} {'mean':>8s} {'median':>8s} {'max':>8s} {'over half':>10s}")
    for (unit, kind), shares in sorted(units.items()):
        print(f"  {unit:16s} {len(shares):6d} {kind:>10s} {statistics.mean(shares):8.4f} "
              f"{statistics.median(shares):8.4f} {max(shares):8.4f} {sum(share > 0.5 for share in shares):10d}")
    synthesis = [share for name, share in gates.items() if "clockgate" in name]
    if synthesis:
        print(f"  gates of synthesis: {len(synthesis)}, mean open share {statistics.mean(synthesis):.4f}, "
              f"{sum(share > 0.5 for share in synthesis)} open on more than half of the edges")


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    runs = [read(path) for path in sys.argv[1:]]
    for path, gates in zip(sys.argv[1:], runs):
        summary(path, gates)
    if len(runs) == 2:
        shared = sorted(set(runs[0]) & set(runs[1]))
        if len(shared) != len(runs[0]) or len(shared) != len(runs[1]):
            raise SystemExit("the two runs do not annotate the same gates")
        differences = [runs[1][name] - runs[0][name] for name in shared if "clockgate" in name]
        print(f"second run less first, gates of synthesis: mean {statistics.mean(differences):+.4f}, "
              f"largest {max(differences, key=abs):+.4f}")


if __name__ == "__main__":
    main()
