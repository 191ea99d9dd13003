#!/usr/bin/env python3
"""Usage: boundary_differences.py MODELS_REPORT

Reads the boundary comparison of one corner, in which each port's slack through the new model is
set against the released model's, and writes the largest difference of each interface and check.
Differences over the tolerance are listed, not judged. A port that the comparison could not time
(a missing arc, a missing table) fails, as does a report without its summary table."""
import re
import sys

DIFFERENCE = re.compile(r"^FAIL \S+ \S+ (setup|hold): model [-+0-9.]+, released [-+0-9.]+, [-+][0-9.]+ ns$")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    rows = []
    others = []
    over = 0
    in_table = False
    with open(sys.argv[1]) as report:
        for line in report:
            line = line.rstrip("\n")
            words = line.split()
            if line.startswith("FAIL "):
                if DIFFERENCE.match(line):
                    over += 1
                else:
                    others.append(line)
            elif words[:3] == ["corner", "item", "check"]:
                in_table = True
            elif not words:
                in_table = False
            elif in_table and len(words) == 7:
                corner, item, check, released, model, difference, port_max = words
                rows.append((corner, item, check, float(difference), float(port_max)))
    if not rows:
        print(f"{sys.argv[1]}: no summary table")
        return 1
    for line in others:
        print(line)
    worst = {}
    for corner, item, check, difference, port_max in rows:
        worst[item] = max(worst.get(item, 0.0), port_max)
    for item in sorted(worst):
        print(f"largest difference {rows[0][0]} {item}: {worst[item]:.4f} ns")
    print(f"boundary differences at {rows[0][0]}: {len(worst)} interfaces, {over} port slacks over the tolerance"
          f" (listed), {len(others)} ports not timed")
    return 1 if others else 0


if __name__ == "__main__":
    sys.exit(main())
