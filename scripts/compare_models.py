#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# PORT GROUPS
# Clocks and resets are matched first, because lane_a_*, lane_b_* and scan_* would take them.
PORT_GROUPS = [
    ("clocks", ["core_clk", "lane_a_clk", "lane_b_clk", "scan_clk"]),
    ("resets", ["core_rst_n", "lane_a_rst_n", "lane_b_rst_n"]),
    ("lane_a", ["lane_a_*"]),
    ("lane_b", ["lane_b_*"]),
    ("register", ["reg_*"]),
    ("stream", ["stream_*"]),
    ("sweep_trig", ["sweep_trig"]),
    ("pass_in", ["pt_in_*"]),
    ("pass_out", ["pt_out_*"]),
    ("scan", ["scan_*"]),
    ("test_mode", ["test_mode"]),
]
GROUP_ORDER = [name for name, _ in PORT_GROUPS]

CHECK_ORDER = ["setup", "hold", "recovery", "removal", "clock_to_output_max", "clock_to_output_min",
               "output_transition_max", "output_transition_min", "combinational", "combinational_transition",
               "clock_tree_max", "clock_tree_min", "min_pulse_width", "minimum_period"]

# The library header that fixes the corner and the units
HEADER_ATTRIBUTES = ["time_unit", "nom_process", "nom_temperature", "nom_voltage"]


class ModelError(Exception):
    pass


def port_group(pin):
    for name, patterns in PORT_GROUPS:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return name
    return None


# LIBERTY READER
TOKEN = re.compile(r'(?P<space>(?:\s|\\\r?\n|/\*.*?\*/)+)|(?P<string>"[^"]*")|(?P<punct>[(){}:;,])'
                   r'|(?P<word>[^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError("%s line %d: cannot parse %r" % (path, line, text[position:position + 40]))
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "string":
                value = value[1:-1]
            tokens.append((kind, value, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ModelError("%s: %s" % (path, error.strerror))
    tokens = tokenize(text, path)
    tokens.append(("end", "", tokens[-1][2] if tokens else 1))
    position = 0

    def fail(message):
        raise ModelError("%s line %d: %s" % (path, tokens[position][2], message))

    def expect(value):
        nonlocal position
        if tokens[position][1] != value or tokens[position][0] != "punct":
            fail("expected '%s', found '%s'" % (value, tokens[position][1]))
        position += 1

    def statement(parent):
        nonlocal position
        kind, name, line = tokens[position]
        if kind != "word":
            fail("expected a name, found '%s'" % name)
        position += 1
        if tokens[position][1] == ":":
            position += 1
            words = []
            while tokens[position][0] in ("word", "string"):
                words.append(tokens[position][1])
                position += 1
            if not words:
                fail("attribute %s has no value" % name)
            expect(";")
            if name in parent.attributes:
                raise ModelError("%s line %d: %s is given twice in %s" % (path, line, name, parent.kind))
            parent.attributes[name] = " ".join(words)
            return
        expect("(")
        args = []
        lines = []
        while tokens[position][1] != ")":
            if tokens[position][0] not in ("word", "string"):
                fail("unexpected '%s' in the arguments of %s" % (tokens[position][1], name))
            args.append(tokens[position][1])
            lines.append(tokens[position][2])
            position += 1
            if tokens[position][1] != ")":
                expect(",")
        expect(")")
        if tokens[position][1] == "{":
            position += 1
            group = Group(name, args, line)
            while tokens[position][1] != "}":
                if tokens[position][0] == "end":
                    fail("group %s of line %d is not closed" % (name, line))
                statement(group)
            expect("}")
            parent.groups.append(group)
            return
        expect(";")
        parent.complex.setdefault(name, []).append((args, lines))

    top = Group("file", [], 0)
    while tokens[position][0] != "end":
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1 or top.attributes or top.complex:
        raise ModelError("%s: expected one library group and nothing else" % path)
    return libraries[0]


# TIMING TABLES
def numbers(text, path, line):
    try:
        return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise ModelError("%s line %d: not a list of numbers: %r" % (path, line, text[:40]))


def read_table(group, templates, path):
    template_name = group.args[0] if group.args else ""
    if template_name == "scalar":
        variables, indices = [], []
    elif template_name in templates:
        variables, indices = templates[template_name]
        variables, indices = list(variables), list(indices)
    else:
        raise ModelError("%s line %d: %s uses the unknown template '%s'" % (path, group.line, group.kind, template_name))
    for number in range(len(indices)):
        override = group.complex.get("index_%d" % (number + 1))
        if override:
            indices[number] = numbers(override[0][0][0], path, override[0][1][0])
    if len(indices) > 2:
        raise ModelError("%s line %d: tables of more than two dimensions are not compared" % (path, group.line))
    for index in indices:
        if any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise ModelError("%s line %d: index not increasing: %s" % (path, group.line, index))
    if len(group.complex["values"]) != 1:
        raise ModelError("%s line %d: %s holds %d values attributes" % (path, group.line, group.kind,
                                                                     len(group.complex["values"])))
    rows, lines = group.complex["values"][0]
    rows = [numbers(row, path, line) for row, line in zip(rows, lines)]
    if not indices:
        shape_ok = len(rows) == 1 and len(rows[0]) == 1
        values = rows[0][0] if shape_ok else None
    elif len(indices) == 1:
        shape_ok = len(rows) == 1 and len(rows[0]) == len(indices[0])
        values = rows[0]
    else:
        shape_ok = len(rows) == len(indices[0]) and all(len(row) == len(indices[1]) for row in rows)
        values = rows
    if not shape_ok:
        raise ModelError("%s line %d: %s values do not fit its index" % (path, group.line, group.kind))
    return {"variables": variables, "indices": indices, "values": values}


def interpolate(indices, values, point):
    if not indices:
        return values
    index = indices[0]
    if len(index) == 1:
        return interpolate(indices[1:], values[0], point[1:])
    # Beyond the index the table is extended linearly, as a timer does.
    segment = 0
    while segment < len(index) - 2 and point[0] > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    fraction = (point[0] - low) / (high - low)
    first = interpolate(indices[1:], values[segment], point[1:])
    second = interpolate(indices[1:], values[segment + 1], point[1:])
    return first + fraction * (second - first)


def table_points(table):
    indices = table["indices"]
    if not indices:
        yield (), (), table["values"]
    elif len(indices) == 1:
        for row, x in enumerate(indices[0]):
            yield (row,), (x,), table["values"][row]
    else:
        for row, x in enumerate(indices[0]):
            for column, y in enumerate(indices[1]):
                yield (row, column), (x, y), table["values"][row][column]


# MODEL
def check_kind(timing_type, table_kind, early):
    if timing_type.startswith(("setup_", "non_seq_setup_")):
        return "setup"
    if timing_type.startswith(("hold_", "non_seq_hold_")):
        return "hold"
    if timing_type.startswith(("recovery_", "removal_")):
        return timing_type.split("_")[0]
    if timing_type in ("rising_edge", "falling_edge"):
        kind = "output_transition" if table_kind.endswith("_transition") else "clock_to_output"
        return kind + ("_min" if early else "_max")
    if timing_type.startswith("combinational") or timing_type.startswith("three_state"):
        return "combinational_transition" if table_kind.endswith("_transition") else "combinational"
    if timing_type in ("max_clock_tree_path", "min_clock_tree_path"):
        return "clock_tree_" + timing_type[:3]
    return timing_type


def describe(key):
    pin, related, timing_type, sense, condition, table_kind = key
    text = pin
    if related:
        text += " from " + related
    text += " " + timing_type
    if sense:
        text += " " + sense
    if condition:
        text += " " + condition
    if table_kind:
        text += " " + table_kind
    return text


def read_model(path):
    library = parse_liberty(path)
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes.get("variable_%d" % number) for number in (1, 2, 3)]
        variables = [variable for variable in variables if variable]
        indices = [numbers(template.complex["index_%d" % (number + 1)][0][0][0], path, template.line)
                   for number in range(len(variables)) if "index_%d" % (number + 1) in template.complex]
        if len(indices) != len(variables):
            raise ModelError("%s line %d: template %s has %d variables and %d indices"
                             % (path, template.line, template.args[0], len(variables), len(indices)))
        templates[template.args[0]] = (variables, indices)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ModelError("%s: %d cells, expected one" % (path, len(cells)))
    cell = cells[0]
    model = {"path": path, "library": library.args[0] if library.args else "", "cell": cell.args[0],
             "header": {name: library.attributes.get(name) for name in HEADER_ATTRIBUTES},
             "pins": {}, "arcs": set(), "tables": {}}

    def add_pin(group, name):
        if name in model["pins"]:
            raise ModelError("%s line %d: pin %s is given twice" % (path, group.line, name))
        model["pins"][name] = group.attributes.get("direction", "")
        for timing in group.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            sense = timing.attributes.get("timing_sense", "")
            # The timing model writer puts the early times of an output in a group with an sdf_cond
            # beside the late one, so the condition is part of the key.
            condition = " ".join(("%s %s" % (attribute, timing.attributes[attribute])).strip()
                                 for attribute in ("sdf_cond", "when") if attribute in timing.attributes)
            early = "sdf_cond" in timing.attributes
            related_pins = timing.attributes.get("related_pin", "").split() or [""]
            for related in related_pins:
                arc = (name, related, timing_type, sense, condition)
                if arc in model["arcs"]:
                    raise ModelError("%s line %d: a second timing group for %s" % (path, timing.line, describe(arc + ("",))))
                model["arcs"].add(arc)
                for table in timing.groups:
                    if "values" not in table.complex:
                        raise ModelError("%s line %d: %s in a timing group holds no values" % (path, table.line, table.kind))
                    key = arc + (table.kind,)
                    if key in model["tables"]:
                        raise ModelError("%s line %d: a second %s table" % (path, table.line, describe(key)))
                    entry = read_table(table, templates, path)
                    entry["check"] = check_kind(timing_type, table.kind, early)
                    model["tables"][key] = entry

    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                add_pin(group, name)
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind != "pin":
                    raise ModelError("%s line %d: %s group inside bus %s" % (path, member.line, member.kind, group.args[0]))
                for name in member.args:
                    add_pin(member, name)
        elif group.kind not in ("pg_pin", "leakage_power", "internal_power"):
            raise ModelError("%s line %d: %s groups are not read" % (path, group.line, group.kind))
    if not model["arcs"]:
        raise ModelError("%s: no timing arcs" % path)
    return model


def compact(pins):
    buses = {}
    singles = []
    for pin in pins:
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(pin)
    parts = singles + ["%s[%d:%d]" % (bus, max(bits), min(bits)) for bus, bits in buses.items()]
    return " ".join(sorted(parts))


# COMPARISON
def main():
    parser = argparse.ArgumentParser(description="Compare a new Liberty model of the block with the released one, "
                                                 "table by table.")
    parser.add_argument("released")
    parser.add_argument("new")
    parser.add_argument("--tolerance", type=float, default=0.025, help="largest difference in ns (0.025)")
    options = parser.parse_args()

    try:
        released = read_model(options.released)
        new = read_model(options.new)
    except ModelError as error:
        print("FAIL cannot read the models: %s" % error)
        print("models FAIL: a model could not be read")
        return 1

    failures = []
    for label, model in (("released", released), ("new", new)):
        print("%-8s %s: library %s, cell %s, %d pins, %d arcs, %d tables"
              % (label, model["path"], model["library"], model["cell"], len(model["pins"]), len(model["arcs"]),
                 len(model["tables"])))

    # LIBRARY AND CORNER
    for name, released_value, new_value in [("cell", released["cell"], new["cell"]),
                                            ("library", released["library"], new["library"])] + \
            [(name, released["header"][name], new["header"][name]) for name in HEADER_ATTRIBUTES]:
        if released_value != new_value:
            failures.append("FAIL %s %s released, %s new" % (name, released_value, new_value))
    if released["header"]["time_unit"] != '1ns':
        failures.append("FAIL time_unit %s, the tolerance is in ns" % released["header"]["time_unit"])

    # PINS AND GROUPS
    members = {name: [] for name in GROUP_ORDER}
    for pin in sorted(set(released["pins"]) | set(new["pins"])):
        group = port_group(pin)
        if group is None:
            failures.append("FAIL pin %s matches no port group" % pin)
        else:
            members[group].append(pin)
        if pin not in new["pins"]:
            failures.append("FAIL pin %s of the released model is missing from the new one" % pin)
        elif pin not in released["pins"]:
            failures.append("FAIL pin %s of the new model is not in the released one" % pin)
        elif released["pins"][pin] != new["pins"][pin]:
            failures.append("FAIL pin %s direction %s released, %s new" % (pin, released["pins"][pin], new["pins"][pin]))
    for name in GROUP_ORDER:
        arcs = {arc for arc in released["arcs"] | new["arcs"] if port_group(arc[0]) == name}
        print("group %s: %d %s, %d arcs: %s" % (name, len(members[name]), "pin" if len(members[name]) == 1 else "pins",
                                                len(arcs), compact(members[name]) or "none"))

    # ARCS
    for arc in sorted(released["arcs"] - new["arcs"]):
        failures.append("FAIL arc %s of the released model is missing from the new one" % describe(arc + ("",)))
    for arc in sorted(new["arcs"] - released["arcs"]):
        failures.append("FAIL arc %s of the new model is not in the released one" % describe(arc + ("",)))
    for key in sorted(set(released["tables"]) ^ set(new["tables"])):
        if key[:5] in released["arcs"] and key[:5] in new["arcs"]:
            side = "released" if key in released["tables"] else "new"
            failures.append("FAIL table %s is only in the %s model" % (describe(key), side))

    # TABLE VALUES
    worst = {}
    value_count = 0
    interpolated = 0
    extrapolated = 0
    for key in sorted(set(released["tables"]) & set(new["tables"])):
        old, current = released["tables"][key], new["tables"][key]
        group = port_group(key[0]) or "ungrouped"
        if old["variables"] != current["variables"] or len(old["indices"]) != len(current["indices"]):
            failures.append("FAIL table %s variables %s released, %s new" % (describe(key), old["variables"] or "scalar",
                                                                            current["variables"] or "scalar"))
            continue
        same_index = old["indices"] == current["indices"]
        if not same_index:
            interpolated += 1
        for position, point, value in table_points(old):
            if same_index:
                other = current["values"] if not position else \
                    current["values"][position[0]] if len(position) == 1 else current["values"][position[0]][position[1]]
            else:
                other = interpolate(current["indices"], current["values"], point)
                extrapolated += any(x < index[0] or x > index[-1] for x, index in zip(point, current["indices"]))
            value_count += 1
            difference = abs(other - value)
            slot = (group, old["check"])
            if slot not in worst or difference > worst[slot][0]:
                worst[slot] = (difference, key, point, value, other, not same_index)

    if interpolated:
        print("interpolated %d tables whose index differs in the new model, %d values of them by extrapolation"
              % (interpolated, extrapolated))
    else:
        print("every paired table has the same index in both models")

    # RESULTS BY GROUP AND CHECK
    def order(slot):
        group, check = slot
        rank = CHECK_ORDER.index(check) if check in CHECK_ORDER else len(CHECK_ORDER)
        return (GROUP_ORDER.index(group) if group in GROUP_ORDER else len(GROUP_ORDER), rank, check)

    largest = 0.0
    value_failures = 0
    for slot in sorted(worst, key=order):
        difference, key, point, value, other, was_interpolated = worst[slot]
        largest = max(largest, difference)
        verdict = "FAIL" if round(difference, 6) > options.tolerance else "PASS"
        at = " (%s)" % ", ".join("%g" % x for x in point) if point else ""
        line = "%s %s %s %.4f ns at %s%s: %.5f released, %.5f new%s" % (
            verdict, slot[0], slot[1], difference, describe(key), at, value, other,
            " (interpolated)" if was_interpolated else "")
        print(line)
        if verdict == "FAIL":
            value_failures += 1

    for line in failures:
        print(line)

    summary = "%d tables of %d arcs, %d values, largest difference %.4f ns, tolerance %.3f ns" % (
        len(set(released["tables"]) & set(new["tables"])), len(released["arcs"]), value_count, largest, options.tolerance)
    if failures or value_failures:
        count = len(failures) + value_failures
        print("models FAIL: %d %s; %s" % (count, "failure" if count == 1 else "failures", summary))
        return 1
    print("models PASS: %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
