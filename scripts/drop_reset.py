#!/usr/bin/env python3
"""Usage: drop_reset.py RTL_DIR REGISTER OUT_DIR

Copies the RTL of RTL_DIR to OUT_DIR with the reset of REGISTER lost: its assignment under reset
keeps the register's own value, so it starts unknown. The four-state run after reset must fail
on the copy when REGISTER drives a control output and holds its value."""
import pathlib
import re
import shutil
import sys

if len(sys.argv) != 4:
    raise SystemExit(__doc__)
source, register, out = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)
changed = 0
for path in sorted(source.glob("*.v")):
    text = path.read_text()
    # The first assignment of a constant to the register is the one under reset.
    text, count = re.subn(r"\b(%s)(\s*)<=\s*1'b0;" % re.escape(register), r"\1\2<= \1;", text, count=1)
    changed += count
    (out / path.name).write_text(text)
if changed != 1:
    raise SystemExit("drop_reset: no reset assignment of %s found" % register)
print("drop_reset: the reset of %s is lost in %s" % (register, out))
