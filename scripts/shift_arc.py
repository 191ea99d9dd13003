#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 6:
    raise SystemExit("usage: shift_arc.py LIB PIN TIMING_TYPE SHIFT_NS OUT")
source, pin, timing_type, shift, out = sys.argv[1:]
shift = float(shift)
text = open(source).read()


def group_end(start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("shift_arc: unbalanced braces after offset %d" % start)


def shifted(match):
    return "%.5f" % (float(match.group(0)) + shift)


def shift_row(match):
    return '"%s"' % re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", shifted, match.group(1))


# FIRST TIMING GROUP OF THE TYPE ON THE PIN
found = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
if not found:
    raise SystemExit("shift_arc: no pin %s in %s" % (pin, source))
pin_end = group_end(found.start())
span = None
for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[found.start():pin_end]):
    start = found.start() + timing.start()
    end = group_end(start)
    if re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, text[start:end]):
        span = (start, end)
        break
if span is None:
    raise SystemExit("shift_arc: pin %s has no %s group" % (pin, timing_type))

# EVERY TABLE OF THAT GROUP
group = text[span[0]:span[1]]
group, tables = re.subn(r"\bvalues\s*\((.*?)\)\s*;",
                        lambda table: re.sub(r'"([^"]*)"', shift_row, table.group(0)), group, flags=re.S)
if tables == 0:
    raise SystemExit("shift_arc: the %s group of %s has no tables" % (timing_type, pin))
open(out, "w").write(text[:span[0]] + group + text[span[1]:])
print("shift_arc: %d tables of the %s group of %s moved by %g ns in %s" % (tables, timing_type, pin, shift, out))
