#!/usr/bin/env python3
"""Usage: break_chain.py NETLIST OUT: ties the scan input of the first scan flop low, which cuts its chain."""
import re
import sys

if len(sys.argv) != 3:
    raise SystemExit(__doc__)
text = open(sys.argv[1]).read()
broken, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text, count=1)
if count != 1:
    raise SystemExit("break_chain: no scan input found in the netlist")
open(sys.argv[2], "w").write(broken)
