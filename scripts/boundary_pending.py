#!/usr/bin/env python3
"""Usage: boundary_pending.py REPORT CORNER PENDING

Passes a boundary report whose every failed slack is listed as open in PENDING, under the key
check-boundary with its corner, port and check ("check-boundary slow reg_rdata[23] setup: reason").
Any other failure, or a listed item that no longer fails, fails it."""
import re
import sys

if len(sys.argv) != 4:
    raise SystemExit(__doc__)
report, corner, pending = sys.argv[1:]
listed = {}
for line in open(pending):
    match = re.match(r"check-boundary\s+(\S+)\s+(\S+)\s+(setup|hold):\s*(.+)$", line.strip())
    if match and match.group(1) == corner:
        listed[(match.group(2), match.group(3))] = match.group(4)
failed = []
for line in open(report):
    if not line.startswith("FAIL "):
        continue
    match = re.match(r"FAIL \S+ (\S+) (setup|hold): ", line)
    if not match:
        failed.append(line.strip())
        continue
    key = (match.group(1), match.group(2))
    if key in listed:
        print(f"PENDING {corner} {key[0]} {key[1]}: {line[5:].strip()} ({listed.pop(key)})")
    else:
        failed.append(line.strip())
for key in listed:
    failed.append(f"listed as open but passes: {corner} {key[0]} {key[1]}")
for line in failed:
    print(line if line.startswith("FAIL") else f"FAIL {line}")
sys.exit(1 if failed else 0)
