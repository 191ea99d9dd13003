#!/usr/bin/env python3
"""Usage: compare_lef_pins.py REFERENCE.lef NEW.lef REPORT

Compares the macro size and every pin (direction, use, and the shapes on each layer) of two
abstracts of one block. Obstructions may differ. Exits 1 on any difference."""
import re
import sys


def read_abstract(path):
    """Macro size and pins: {name: (direction, use, sorted shapes)}."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["name"] in pins:
                    raise SystemExit(f"{path}: pin {pin['name']} stands twice")
                pins[pin["name"]] = (pin["direction"], pin["use"], sorted(pin["shapes"]))
                pin = None
            elif pin is not None:
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "END" and in_port:
                    in_port = False
                elif words[0] == "LAYER" and in_port:
                    layer = words[1]
                elif words[0] == "RECT" and in_port:
                    coords = tuple(round(float(value), 3) for value in words[1:5])
                    pin["shapes"].append((layer,) + coords)
                elif in_port and words[0] not in ("CLASS",):
                    raise SystemExit(f"{path}: pin {pin['name']}: unread line: {line.strip()}")
    if size is None or not pins:
        raise SystemExit(f"{path}: no macro size or no pins")
    return size, pins


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    reference_path, new_path, report_path = sys.argv[1:]
    reference_size, reference = read_abstract(reference_path)
    new_size, new = read_abstract(new_path)
    failures = []
    if reference_size != new_size:
        failures.append(f"size {new_size[0]} x {new_size[1]}, reference {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference) - set(new)):
        failures.append(f"pin {name}: missing")
    for name in sorted(set(new) - set(reference)):
        failures.append(f"pin {name}: not in the reference")
    shapes = 0
    for name in sorted(set(reference) & set(new)):
        ref_direction, ref_use, ref_shapes = reference[name]
        direction, use, pin_shapes = new[name]
        if (direction, use) != (ref_direction, ref_use):
            failures.append(f"pin {name}: {direction} {use}, reference {ref_direction} {ref_use}")
        if pin_shapes != ref_shapes:
            moved = sorted(set(pin_shapes) ^ set(ref_shapes))
            failures.append(f"pin {name}: shapes differ, first {moved[0]}")
        shapes += len(pin_shapes)
    with open(report_path, "w") as report:
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        verdict = "FAIL" if failures else "PASS"
        report.write(f"{verdict}: {len(new)} pins with {shapes} shapes against {len(reference)} pins of the reference, "
                     f"{len(failures)} differences\n")
    with open(report_path) as report:
        print(report.read().splitlines()[-1])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
