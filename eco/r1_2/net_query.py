#!/usr/bin/env python3
"""Usage: net_query.py NETLIST LIBERTY OUT.tcl"""

# Every register output, macro output and input port is a free variable, and the logic is
# simulated on a few thousand patterns. A match is only a candidate: the equivalence proof of the
# finished layout is what shows it right.

import argparse
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# REGISTERS OF THE CHANGE
# Each name is an RTL register as the netlist keeps it in the flop's instance name.
REGISTERS = {
    "trig_pin": "u_sweep_ctrl.trig_pin",
    "trig_prev": "u_sweep_ctrl.trig_prev",
    "trace_open": "u_sweep_ctrl.trace_open",
    "ref_open": "u_sweep_ctrl.ref_open",
    "est_busy": "u_sweep_ctrl.est_busy",
    "bank_busy0": "u_sweep_ctrl.bank_busy[0]",
    "bank_busy1": "u_sweep_ctrl.bank_busy[1]",
    "sweep0": "u_sweep_ctrl.sweep_number[0]",
    "we": "u_reg_if.cmd_we",
    "wdata8": "u_reg_if.cmd_wdata[8]",
    "wdata9": "u_reg_if.cmd_wdata[9]",
}
for index in range(12):
    REGISTERS[f"addr{index}"] = f"u_reg_if.cmd_addr[{index}]"
for index in range(3):
    REGISTERS[f"state{index}"] = f"u_reg_if.state[{index}]"
    REGISTERS[f"target{index}"] = f"u_reg_if.cmd_target[{index}]"


def address_is(values, address):
    result = MASK
    for index in range(12):
        bit = values[f"addr{index}"]
        result &= bit if (address >> index) & 1 else ~bit
    return result & MASK


def state_is(values, state):
    result = MASK
    for index in range(3):
        bit = values[f"state{index}"]
        result &= bit if (state >> index) & 1 else ~bit
    return result & MASK


def target_is_register(values):
    return ~(values["target0"] | values["target1"] | values["target2"]) & MASK


# WANTED FUNCTIONS
# name: (function of the register patterns, the registers and values of its true case)
def drop_counted(values):
    busy = values["bank_busy1"] & values["sweep0"] | values["bank_busy0"] & ~values["sweep0"]
    drop = values["trace_open"] | values["ref_open"] | values["est_busy"] | busy
    return values["trig_pin"] & ~values["trig_prev"] & drop & MASK


def status_write(values):
    # A register write to 0x010 in the acknowledge cycle (state 5)
    return state_is(values, 5) & values["we"] & target_is_register(values) & address_is(values, 0x010)


def status_read(values):
    # A register read of 0x010 in the register cycle (state 1)
    return state_is(values, 1) & ~values["we"] & address_is(values, 0x010) & MASK


def status_address(values):
    return address_is(values, 0x010)


WANTED = {
    "drop_counted": (drop_counted, {"trig_pin": 1, "trig_prev": 0, "trace_open": 1}),
    "status_write": (status_write, dict({"we": 1, "state0": 1, "state1": 0, "state2": 1,
                                         "target0": 0, "target1": 0, "target2": 0},
                                        **{f"addr{i}": (0x010 >> i) & 1 for i in range(12)})),
    "status_clear_8": (lambda values: status_write(values) & values["wdata8"],
                       dict({"we": 1, "state0": 1, "state1": 0, "state2": 1, "wdata8": 1,
                             "target0": 0, "target1": 0, "target2": 0},
                            **{f"addr{i}": (0x010 >> i) & 1 for i in range(12)})),
    "status_read": (status_read, dict({"we": 0, "state0": 1, "state1": 0, "state2": 0},
                                      **{f"addr{i}": (0x010 >> i) & 1 for i in range(12)})),
    "status_address": (status_address, {f"addr{i}": (0x010 >> i) & 1 for i in range(12)}),
}


# LIBERTY
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": [], "sequential": False})
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                if match.group(1) == "input":
                    cell["inputs"].append(pin)
                elif match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                continue
            match = re.match(r"\s*(function|state_function)\s*:\s*\"([^\"]*)\"", line)
            if match and pin:
                cell["outputs"][pin] = match.group(2)
                continue
            if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                cell["sequential"] = True
    return cells


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "(-1)", text)
    text = re.sub(r"(\w+)'", r"~\1", text)
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", connections):
            if net.strip():
                pins[pin] = net.strip()
        instances.append((cell, name.strip().lstrip("\\"), pins))
    return instances


def plain(name):
    return name.lstrip("\\").strip()


def pairs(nets, target):
    """Two nets, each in either polarity, whose AND is the target."""
    candidates = []
    for net, value in nets.items():
        for polarity, pattern in (("", value), ("~", value ^ MASK)):
            if pattern & target == target and pattern != MASK:
                candidates.append((polarity + net, pattern))
    found = []
    for index, (first, first_pattern) in enumerate(candidates):
        for second, second_pattern in candidates[index + 1:]:
            if first_pattern & second_pattern == target:
                found.append((first, second))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("tcl")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    rng = random.Random(arguments.seed)

    # FREE VARIABLES
    register_q = {}
    for cell, name, pins in instances:
        match = re.match(r"^(.*)\$_[A-Z0-9_]+_$", name)
        if match and "Q" in pins:
            register_q[match.group(1)] = plain(pins["Q"])
    missing = [reg for reg in REGISTERS.values() if reg not in register_q]
    if missing:
        sys.exit(f"net_query: registers not found: {' '.join(missing)}")

    # Half the patterns stand near a wanted function's true case: each register of that case
    # takes its value there, and then one in eight of them is flipped.
    names = list(REGISTERS)
    values = {name: 0 for name in names}
    wanted_cases = list(WANTED.values())
    for position in range(PATTERNS):
        case = {}
        if position % 2 == 0:
            case = wanted_cases[(position // 2) % len(wanted_cases)][1]
        for name in names:
            if name in case and rng.random() >= 1 / 8:
                bit = case[name]
            else:
                bit = rng.getrandbits(1)
            values[name] |= bit << position

    nets = {}
    for name in names:
        nets[register_q[REGISTERS[name]]] = values[name]

    # EVALUATION
    # Flip-flops and latches start free, and so does every net that no library cell drives: input
    # ports, macro outputs and clock gate outputs.
    drivers = {}
    for index, (cell, name, pins) in enumerate(instances):
        library = cells.get(cell)
        if library is None:
            continue
        for pin in library["outputs"]:
            if pin not in pins:
                continue
            if library["sequential"]:
                nets.setdefault(plain(pins[pin]), rng.getrandbits(PATTERNS))
            else:
                drivers[plain(pins[pin])] = index

    compiled = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in nets:
                stack.pop()
                continue
            if current not in drivers:
                nets[current] = rng.getrandbits(PATTERNS)
                stack.pop()
                continue
            cell, name, pins = instances[drivers[current]]
            library = cells[cell]
            pending = [plain(pins[pin]) for pin in library["inputs"] if pin in pins and plain(pins[pin]) not in nets]
            if pending:
                stack.extend(pending)
                continue
            pin_values = {pin: nets[plain(pins[pin])] if pin in pins else 0 for pin in library["inputs"]}
            for pin, function in library["outputs"].items():
                if pin not in pins:
                    continue
                if function is None:
                    result = rng.getrandbits(PATTERNS)
                else:
                    key = (cell, pin)
                    if key not in compiled:
                        compiled[key] = eval("lambda pins: " + python_expression(function))
                    result = compiled[key](pin_values) & MASK
                nets[plain(pins[pin])] = result
            stack.pop()
        return nets[net]

    for net in list(drivers):
        evaluate(net)

    # MATCHES
    with open(arguments.tcl, "w") as out:
        out.write(f"# Generated by eco/r1_2/net_query.py from {arguments.netlist}\n")
        status = 0
        for wanted, (function, case) in WANTED.items():
            target = function(values) & MASK
            ones = bin(target).count("1")
            true_nets = sorted(net for net, value in nets.items() if value == target)
            inverted_nets = sorted(net for net, value in nets.items() if value == target ^ MASK)
            print(f"{wanted}: {ones} of {PATTERNS} patterns true; nets {true_nets[:6]}, inverted {inverted_nets[:6]}")
            out.write(f"set query_true({wanted}) {{{' '.join('{' + net + '}' for net in true_nets)}}}\n")
            out.write(f"set query_inverted({wanted}) {{{' '.join('{' + net + '}' for net in inverted_nets)}}}\n")
            found_pairs = [] if true_nets else [pair for pair in pairs(nets, target) if "~" not in "".join(pair)]
            for first, second in found_pairs[:8]:
                print(f"  {wanted} = {first} & {second}")
            out.write(f"set query_pairs({wanted}) {{{' '.join('{{' + a + '} {' + b + '}}' for a, b in found_pairs)}}}\n")
            if ones < 64 or ones > PATTERNS - 64:
                print(f"net_query: {wanted} is true on {ones} patterns, too few to tell nets apart")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
