#!/usr/bin/env python3
"""Usage: splice_def.py RELEASED.def ROUTED.def CHANGED.txt OUT.def"""

# The routed DEF holds every net that did not change without wires, so only the changed nets'
# entries are taken from it. A difference in the components or pins stops the splice.

import argparse
import re
import sys


def sections(text):
    """The DEF as (key, lines) parts: each section under its name, the text between them by number."""
    parts = []
    current = None
    between = []
    for line in text.splitlines(keepends=True):
        if current is None:
            match = re.match(r"^([A-Z]+) \d+ ;", line)
            if match:
                parts.append((f"text{len(parts)}", between))
                between = []
                current = (match.group(1), [line])
            else:
                between.append(line)
            continue
        current[1].append(line)
        if line.startswith(f"END {current[0]}"):
            parts.append(current)
            current = None
    if current is not None:
        sys.exit(f"splice: the {current[0]} section has no end")
    parts.append((f"text{len(parts)}", between))
    return parts


def net_entries(body):
    entries = {}
    order = []
    name = None
    for line in body[1:-1]:
        match = re.match(r"^\s+- (\S+)", line)
        if match:
            name = match.group(1)
            order.append(name)
            entries[name] = []
        if name is None:
            sys.exit(f"splice: line outside a net: {line.strip()}")
        entries[name].append(line)
    return order, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("output")
    arguments = parser.parse_args()

    changed = set()
    with open(arguments.changed) as stream:
        for line in stream:
            if line.startswith("net "):
                changed.add(line.split(maxsplit=1)[1].strip())
    released = dict(sections(open(arguments.released).read()))
    routed_parts = sections(open(arguments.routed).read())
    routed = dict(routed_parts)

    for name in ("COMPONENTS", "PINS"):
        if released.get(name) != routed.get(name):
            sys.exit(f"splice: the {name} section of the routed DEF differs from the released one")

    # The router can add via definitions, so the routed VIAS section serves if it holds every released one.
    via_names = {name: set(re.findall(r"^\s+- (\S+)", "".join(parts.get("VIAS", [])), re.M))
                 for name, parts in (("released", released), ("routed", routed))}
    lost = via_names["released"] - via_names["routed"]
    if lost:
        sys.exit(f"splice: the routed DEF lacks released vias: {' '.join(sorted(lost))}")
    vias = routed.get("VIAS", [])

    released_order, released_nets = net_entries(released["NETS"])
    routed_order, routed_nets = net_entries(routed["NETS"])
    missing = sorted(changed - set(routed_nets))
    if missing:
        sys.exit(f"splice: changed nets missing from the routed DEF: {' '.join(missing[:5])}")
    lost = sorted(set(released_nets) - set(routed_nets))
    if lost:
        sys.exit(f"splice: nets of the released DEF missing from the routed one: {' '.join(lost[:5])}")
    for name in set(routed_nets) - changed:
        if any(re.match(r"\s+(\+ ROUTED|NEW) ", line) for line in routed_nets[name]):
            sys.exit(f"splice: net {name} did not change, but the routed DEF gives it wires")

    order = released_order + [name for name in routed_order if name not in released_nets]
    nets = [f"NETS {len(order)} ;\n"]
    for name in order:
        nets.extend(routed_nets[name] if name in changed else released_nets[name])
    nets.append("END NETS\n")

    with open(arguments.output, "w") as out:
        for name, body in sections(open(arguments.released).read()):
            out.write("".join(nets if name == "NETS" else vias if name == "VIAS" else body))
    kept = sum(1 for name in order if name not in changed)
    print(f"splice: {len(changed)} nets from the routed DEF, {kept} nets as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
