#!/usr/bin/env python3
"""Fan-in cones of a synthesized netlist, written as JSON for the patch step."""

import argparse
import json
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;\s*$")
CONSTANT = re.compile(r"^\d+'[bh][01xz]+$")


def clean(name):
    """A name as the database holds it, without the escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty_pins(paths):
    """Output pins of every cell, and the cells that hold state."""
    outputs = {}
    stateful = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                stateful.add(cell)
    return outputs, stateful


def read_netlist(path):
    """Cells, ports and aliases of a flat structural netlist."""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    inputs = set()
    outputs = set()
    cells = {}
    aliases = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        statement += ";"
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            declared = statement[len(head):].strip().rstrip(";").strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared)
            names = []
            if match:
                high, low, base = int(match.group(1)), int(match.group(2)), clean(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append(f"{base}[{bit}]")
            else:
                names.append(clean(declared))
            (inputs if head == "input" else outputs).update(names)
            continue
        if head in ("wire", "inout"):
            continue
        if head == "assign":
            match = ASSIGN.match(statement)
            if not match:
                sys.exit(f"extract_cones: FAIL unparsed assign: {statement[:120]}")
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"extract_cones: FAIL unparsed statement: {statement[:120]}")
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins + " ")}
        cells[name] = (master, connections)
    return inputs, outputs, cells, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--register", nargs="*", default=[], help="registers whose D pin cone is taken")
    parser.add_argument("--outputs", action="store_true", help="take the cones of every output port")
    parser.add_argument("--stop", nargs="*", default=[], help="named nets where a cone ends, as in the base")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lib_outputs, stateful = read_liberty_pins(args.lib)
    inputs, outputs, cells, aliases = read_netlist(args.netlist)
    print(f"extract_cones: {len(cells)} cells, {len(inputs)} inputs, {len(outputs)} outputs in {args.netlist}")

    # Index each net's driver
    drivers = {}
    for name, (master, connections) in cells.items():
        if master not in lib_outputs:
            sys.exit(f"extract_cones: FAIL cell {name} of unknown master {master}")
        for pin, net in connections.items():
            if pin in lib_outputs[master]:
                drivers[net] = (name, pin)

    def resolve(net):
        seen = set()
        while net in aliases and net not in drivers:
            if net in seen:
                sys.exit(f"extract_cones: FAIL alias loop at {net}")
            seen.add(net)
            net = aliases[net]
        return net

    # Walk each cone back to registers, ports and constants
    targets = []
    for register in args.register:
        if register not in cells:
            sys.exit(f"extract_cones: FAIL register {register} is not in the netlist")
        targets.append({"kind": "register", "name": register, "net": resolve(cells[register][1]["D"])})
    if args.outputs:
        for port in sorted(outputs):
            targets.append({"kind": "output", "name": port, "net": resolve(port)})
    cone_cells = {}
    leaves = {}
    pending = [target["net"] for target in targets]
    while pending:
        net = resolve(pending.pop())
        if net in leaves:
            continue
        if net in args.stop:
            leaves[net] = {"kind": "net", "name": net}
            continue
        if CONSTANT.match(net):
            leaves[net] = {"kind": "constant", "value": int(net[-1])}
            continue
        if net in inputs:
            leaves[net] = {"kind": "port", "name": net}
            continue
        if net not in drivers:
            sys.exit(f"extract_cones: FAIL net {net} has no driver")
        name, pin = drivers[net]
        master, connections = cells[name]
        if master in stateful:
            leaves[net] = {"kind": "register", "name": name, "pin": pin}
            continue
        if name in cone_cells:
            continue
        cone_cells[name] = {"master": master, "pins": {}}
        for cell_pin, cell_net in connections.items():
            cell_net = resolve(cell_net)
            cone_cells[name]["pins"][cell_pin] = cell_net
            if cell_pin not in lib_outputs[master]:
                pending.append(cell_net)

    with open(args.output, "w") as stream:
        json.dump({"netlist": args.netlist, "targets": targets, "cells": cone_cells, "leaves": leaves}, stream, indent=1)
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf["kind"]] = kinds.get(leaf["kind"], 0) + 1
    print(f"extract_cones: {len(targets)} cones, {len(cone_cells)} cells, leaves {kinds}, written to {args.output}")


if __name__ == "__main__":
    main()
