#!/usr/bin/env python3
"""Lists the logic that a functional change adds, for the engineering-change script.

Compares two synthesized netlists of the same top that keep their register names. Every register
of the new netlist that the old one lacks is added, with the combinational cells that feed its data
input, back to registers, ports and tie cells. Registers of the old netlist are referred to by name,
so the script can find their outputs in the routed database. The result is a Tcl file.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|s?dll|dlh|slgcp|lgcp)")
CLOCK_PINS = {"CLK"}
RESET_PINS = {"RESET_B"}


def name_of(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = open(path).read()
    ports = set()
    for direction, high, low, name in PORT.findall(text):
        if high:
            for index in range(int(low), int(high) + 1):
                ports.add((direction, f"{name}[{index}]"))
        else:
            ports.add((direction, name))
    instances = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: name_of(net) for pin, net in CONNECTION.findall(body)}
        name = name_of(name)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return ports, instances, drivers


def is_register(master):
    return bool(SEQUENTIAL.match(master)) and not master.startswith("sg13g2_slgcp")


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="eco11_")
    arguments = parser.parse_args()

    _, old_instances, _ = read_netlist(arguments.old)
    ports, new_instances, new_drivers = read_netlist(arguments.new)
    inputs = {name for direction, name in ports if direction == "input"}

    old_registers = {name for name, (master, _) in old_instances.items() if is_register(master)}
    added = sorted(name for name, (master, _) in new_instances.items()
                   if is_register(master) and name not in old_registers)
    if not added:
        sys.exit("cone_patch: the new netlist adds no register")

    # CONES
    # Walk back from each added register's data input to registers, ports and ties.
    cells = {}
    boundary = {}
    pending = [new_instances[name][1]["D"] for name in added]
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net in inputs:
            boundary[net] = ("port", net)
            continue
        if net not in new_drivers:
            sys.exit(f"cone_patch: net {net} has no driver")
        driver, pin = new_drivers[net]
        master, pins = new_instances[driver]
        if is_register(master):
            if driver in old_registers:
                boundary[net] = ("register", driver, pin)
            continue
        if master.startswith("RM_") or master.startswith("sg13g2_slgcp"):
            sys.exit(f"cone_patch: cone reaches {master} {driver}")
        cells[driver] = (master, pins)
        for other_pin, other_net in pins.items():
            if other_pin not in OUTPUT_PINS:
                pending.append(other_net)

    # NET NAMES
    # A net keeps its name where synthesis gave it one, otherwise it takes the prefix, so no name
    # meets one of the routed database.
    def new_net(net):
        if re.fullmatch(r"_\d+_", net):
            return arguments.prefix + "net" + net.strip("_")
        return net

    def token(net):
        if net in boundary:
            kind = boundary[net]
            if kind[0] == "port":
                return ["port", kind[1]]
            return ["register", kind[1], kind[2]]
        return ["net", new_net(net)]

    # CLOCK AND RESET PEERS
    # Old registers on the same clock or reset net tell the script which tree an added register
    # belongs to.
    def peers(pin_names):
        groups = {}
        for name in added:
            master, pins = new_instances[name]
            for pin in pin_names:
                if pin in pins:
                    groups.setdefault(pins[pin], [])
        for name, (master, pins) in new_instances.items():
            if name in old_registers:
                for pin in pin_names:
                    if pins.get(pin) in groups:
                        groups[pins[pin]].append(name)
        for net, names in groups.items():
            if not names:
                sys.exit(f"cone_patch: no old register shares net {net}")
        return groups

    clocks = peers(CLOCK_PINS)
    resets = peers(RESET_PINS)

    with open(arguments.output, "w") as out:
        out.write(f"# Generated by eco/cone_patch.py from {arguments.old} and {arguments.new}\n")
        out.write(f"# {len(added)} registers and {len(cells)} cells added\n")
        out.write("set cone_registers {\n")
        for name in added:
            master, pins = new_instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in CLOCK_PINS:
                    connections += [pin, tcl_list(["clock", tcl_word(net)])]
                elif pin in RESET_PINS:
                    connections += [pin, tcl_list(["reset", tcl_word(net)])]
                else:
                    connections += [pin, tcl_list([tcl_word(part) for part in token(net)])]
            out.write(f"  {tcl_list([tcl_word(name), master, tcl_list(connections)])}\n")
        out.write("}\n")
        out.write("set cone_cells {\n")
        for name in sorted(cells):
            master, pins = cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                connections += [pin, tcl_list([tcl_word(part) for part in token(net)])]
            cell = arguments.prefix + "cell" + name.strip("_") if re.fullmatch(r"_\d+_", name) else arguments.prefix + name
            out.write(f"  {tcl_list([tcl_word(cell), master, tcl_list(connections)])}\n")
        out.write("}\n")
        for title, groups in (("clock_peers", clocks), ("reset_peers", resets)):
            out.write(f"set {title} {{\n")
            for net, names in sorted(groups.items()):
                out.write(f"  {tcl_word(net)} {tcl_list([tcl_word(name) for name in sorted(names)])}\n")
            out.write("}\n")

    print(f"cone_patch: {len(added)} registers, {len(cells)} cells, {len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
