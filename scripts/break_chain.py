#!/usr/bin/env python3
"""Usage: break_chain.py NETLIST OUT: ties the scan input of the first stitched scan flop low, which cuts its chain.

Spare flops have their scan input tied already, so they are passed over."""
import re
import sys

if len(sys.argv) != 3:
    raise SystemExit(__doc__)
text = open(sys.argv[1]).read()
for flop in re.finditer(r"sg13g2_sdf\w+\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
    if flop.group(1).lstrip("\\").startswith("spare_"):
        continue
    body = flop.group(2)
    cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", body, count=1)
    if count == 1:
        broken = text[:flop.start(2)] + cut + text[flop.end(2):]
        break
else:
    raise SystemExit("break_chain: no stitched scan input found in the netlist")
open(sys.argv[2], "w").write(broken)
