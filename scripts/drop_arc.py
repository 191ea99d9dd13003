#!/usr/bin/env python3
"""Usage: drop_arc.py LIB PIN TIMING_TYPE OUT

Copies the Liberty file LIB to OUT without the timing group of TIMING_TYPE on the pin PIN, as a
model with a lost arc. The model check must fail on the copy."""
import re
import sys

if len(sys.argv) != 5:
    raise SystemExit(__doc__)
source, pin, timing_type, out = sys.argv[1:]
text = open(source).read()


def group_end(start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("drop_arc: unbalanced braces after offset %d" % start)


found = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
if not found:
    raise SystemExit("drop_arc: no pin %s in %s" % (pin, source))
pin_end = group_end(found.start())
cut = None
for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[found.start():pin_end]):
    start = found.start() + timing.start()
    end = group_end(start)
    if re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, text[start:end]):
        cut = (start, end)
        break
if cut is None:
    raise SystemExit("drop_arc: pin %s has no %s group" % (pin, timing_type))
open(out, "w").write(text[:cut[0]] + text[cut[1]:])
print("drop_arc: %s of %s left out of %s" % (timing_type, pin, out))
