#!/usr/bin/env python3
"""Usage: power_units.py [--activity ACTIVITY.tcl] REFERENCE_INSTANCES.tsv [INSTANCES.tsv]

Per-unit power from the sign-off's instance tables: for each top-level instance, its flip-flops
(count, internal and switching power), its quiet flip-flops, its clock gates, and the rest of its
cells. With a second table each figure is set beside the first. A flop is quiet where its output
toggles on under 5% of the core clock's edges, read from the sign-off's activity annotation of
the reference run; without it, where its output switching power is under a tenth of the median
flop's. Logic cells of a flat netlist carry no unit in their names and count at the top level."""
import csv
import re
import statistics
import sys

FLOP = re.compile(r"sg13g2_s?dfr")
GATE = re.compile(r"lgcp")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|core_clk|lane_[ab]_clk)")
QUIET_SHARE = 0.1
QUIET_TOGGLES = 0.05
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\.Q\)" \{(\S+) (\S+)\}')
CLOCK_RATE = re.compile(r'^set "::so::activity\(core_clk\)" \{(\S+) ')


def read_activity(path):
    """Output toggle rate of each flop, as a share of the core clock's rising edges"""
    rates = {}
    clock = None
    with open(path) as annotation:
        for line in annotation:
            found = CLOCK_RATE.match(line)
            if found:
                clock = float(found.group(1))
                continue
            found = ACTIVITY.match(line)
            if found:
                rates[found.group(1).replace("\\", "")] = float(found.group(2))
    if not clock or not rates:
        raise SystemExit(f"{path}: no core clock rate or no flop outputs")
    return {name: rate / (clock / 2) for name, rate in rates.items()}


def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    if CLOCK_NAME.match(name):
        return "clock tree"
    head = name.split(".")[0]
    return head if head.startswith("u_") else "top level"


def read(path, toggles=None):
    rows = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows.append(row)
    if not rows:
        raise SystemExit(f"{path}: no instances")
    for key in ("instance", "cell", "internal_w", "switching_w", "total_w"):
        if key not in rows[0]:
            raise SystemExit(f"{path}: no column {key}")
    flop_switching = [float(row["switching_w"]) for row in rows if FLOP.match(row["cell"])]
    if not flop_switching:
        raise SystemExit(f"{path}: no flip-flops")
    threshold = QUIET_SHARE * statistics.median(flop_switching)
    units = {}
    for row in rows:
        unit = units.setdefault(unit_of(row["instance"]), {
            "flops": 0, "quiet": 0, "internal": 0.0, "switching": 0.0, "quiet_internal": 0.0,
            "gates": 0, "gate_w": 0.0, "other_w": 0.0})
        total = float(row["total_w"])
        if FLOP.match(row["cell"]):
            unit["flops"] += 1
            unit["internal"] += float(row["internal_w"])
            unit["switching"] += float(row["switching_w"])
            if toggles is not None:
                if row["instance"] not in toggles:
                    raise SystemExit(f"{path}: {row['instance']} has no activity")
                quiet = toggles[row["instance"]] < QUIET_TOGGLES
            else:
                quiet = float(row["switching_w"]) < threshold
            if quiet:
                unit["quiet"] += 1
                unit["quiet_internal"] += float(row["internal_w"])
        elif GATE.search(row["cell"]):
            unit["gates"] += 1
            unit["gate_w"] += total
        else:
            unit["other_w"] += total
    return units


def main():
    arguments = sys.argv[1:]
    toggles = None
    if arguments[:1] == ["--activity"]:
        toggles = read_activity(arguments[1])
        arguments = arguments[2:]
    if len(arguments) not in (1, 2):
        raise SystemExit(__doc__)
    tables = [read(arguments[0], toggles)] + [read(path) for path in arguments[1:]]
    names = sorted(set().union(*tables), key=lambda name: -sum(
        table.get(name, {}).get("internal", 0.0) + table.get(name, {}).get("other_w", 0.0) for table in tables))
    columns = ["flops", "flop mW", "switch mW", "quiet", "quiet mW", "gates", "gate mW", "other mW"]
    header = f"{'unit':16s}" + "".join(f"{column:>10s}" * len(tables) for column in columns)
    print(header)
    totals = [dict.fromkeys(columns, 0.0) for _ in tables]
    for name in names:
        line = f"{name:16s}"
        for column in columns:
            for index, table in enumerate(tables):
                unit = table.get(name)
                value = 0.0 if unit is None else {
                    "flops": unit["flops"], "flop mW": unit["internal"] * 1e3, "switch mW": unit["switching"] * 1e3,
                    "quiet": unit["quiet"], "quiet mW": unit["quiet_internal"] * 1e3, "gates": unit["gates"],
                    "gate mW": unit["gate_w"] * 1e3, "other mW": unit["other_w"] * 1e3}[column]
                totals[index][column] += value
                line += f"{value:10.0f}" if column in ("flops", "quiet", "gates") else f"{value:10.2f}"
        print(line)
    line = f"{'total':16s}"
    for column in columns:
        for total in totals:
            line += f"{total[column]:10.0f}" if column in ("flops", "quiet", "gates") else f"{total[column]:10.2f}"
    print(line)


if __name__ == "__main__":
    main()
