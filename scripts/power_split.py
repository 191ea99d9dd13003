#!/usr/bin/env python3
"""Usage: power_split.py REFERENCE_INSTANCES.tsv INSTANCES.tsv

Splits the per-instance power table of two sign-off power runs into SRAMs, clock tree buffers,
clock gates, flip-flops, spare cells and other logic, and prints each group in mW with the ratio
of the second run to the first."""
import csv
import re
import sys

CLOCK_NAME = re.compile(r"^(clkbuf|clkload|core_clk|lane_[ab]_clk)")


def group(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if name.startswith("spare_"):
        return "spare cells"
    if CLOCK_NAME.match(name) and re.match(r"sg13g2_(buf|inv)_", cell):
        return "clock tree buffers"
    if "lgcp" in cell:
        return "clock gates"
    if re.match(r"sg13g2_s?dfr|sg13g2_dll", cell):
        return "flip-flops and latches"
    return "other logic"


def split(path):
    groups = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name = group(row["instance"], row["cell"])
            groups[name] = groups.get(name, 0.0) + float(row["total_w"])
    if not groups:
        raise SystemExit(f"{path}: no instances")
    return groups


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    reference = split(sys.argv[1])
    new = split(sys.argv[2])
    print(f"{'group':24s} {'reference mW':>12s} {'new mW':>9s} {'ratio':>7s}")
    for name in sorted(set(reference) | set(new)):
        old_mw = reference.get(name, 0.0) * 1e3
        new_mw = new.get(name, 0.0) * 1e3
        ratio = f"{new_mw / old_mw:7.3f}" if old_mw > 0 else "      -"
        print(f"{name:24s} {old_mw:12.2f} {new_mw:9.2f} {ratio}")
    old_total = sum(reference.values()) * 1e3
    new_total = sum(new.values()) * 1e3
    print(f"{'total':24s} {old_total:12.2f} {new_total:9.2f} {new_total / old_total:7.3f}")


if __name__ == "__main__":
    main()
