#!/usr/bin/env python3
# Scan shift simulation inputs

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\w+)\s*;", re.MULTILINE)


def fail(message):
    print(f"scan_shift_prepare: FAIL {message}")
    sys.exit(1)


def read_chains(path, chain_count):
    lengths = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number} is not 'chain length head tail': {line}")
            chain = int(fields[0])
            if chain in lengths or chain >= chain_count:
                fail(f"{path}:{number} repeats or exceeds chain {chain}")
            lengths[chain] = (int(fields[1]), fields[2], fields[3])
    if sorted(lengths) != list(range(chain_count)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {chain_count - 1}")
    return lengths


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            text = source.read()
        names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.MULTILINE))
        names.update(re.findall(r"^`DIT_ICG_CELL\(([\w$]+)\)", text, re.MULTILINE))
    return names


def used_cells(netlist):
    connected = set()
    unconnected = set()
    top = None
    with open(netlist) as source:
        for line in source:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, _, rest = match.groups()
            if cell == "module":
                top = top or match.group(2)
                continue
            if cell in KEYWORDS:
                continue
            if rest.strip().startswith(")"):
                unconnected.add(cell)
            else:
                connected.add(cell)
    return top, connected, unconnected - connected


# Pin directions of the kit cells, from the models that yosys wrote
def pin_directions(path):
    directions = {}
    with open(path) as source:
        for body in source.read().split("endmodule"):
            match = re.search(r"^\s*module\s+([\w$]+)", body, re.MULTILINE)
            if match:
                directions[match.group(1)] = {pin: kind for kind, pin in PORT.findall(body)}
    return directions


# Every instance of the netlist with its pin connections
def read_instances(netlist):
    instances = {}
    statement = None
    with open(netlist) as source:
        for line in source:
            if statement is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) == "module" or match.group(1) in KEYWORDS:
                    continue
                statement = [match.group(1), match.group(2), match.group(3)]
            else:
                statement[2] += line
            if statement[2].rstrip().endswith(");"):
                instances[statement[1]] = (statement[0], dict(CONNECTION.findall(statement[2])))
                statement = None
    return instances


# Follow each chain in the netlist, taking a DFFHQN flop behind an AO22 scan mux as a member
# The mux must have A2 on the chain, A1 on the scan-enable tree and B1 from an inverter of that
# tree, as the floorplan check's tracer requires.
def trace_chains(netlist, cells, chain_count):
    directions = pin_directions(cells)
    instances = read_instances(netlist)
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            kind = directions.get(cell, {}).get(pin)
            if kind == "input":
                loads.setdefault(net, []).append((name, pin))
            elif kind == "output":
                drivers[net] = (name, pin)

    def repeater(cell):
        kinds = sorted(directions.get(cell, {}).values())
        return kinds == ["input", "output"]

    def output_net(name):
        cell, pins = instances[name]
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                return net
        return None

    # Nets of the scan-enable tree
    enable = set()
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        if net in enable:
            continue
        enable.add(net)
        for name, _ in loads.get(net, []):
            cell = instances[name][0]
            if repeater(cell) and not cell.startswith("INV") and output_net(name):
                pending.append(output_net(name))

    def mux_flop(name):
        cell, pins = instances[name]
        sinks = loads.get(pins.get("Y"), [])
        if len(sinks) != 1 or sinks[0][1] != "D" or not instances[sinks[0][0]][0].startswith("DFFHQN"):
            return None, None
        inverter = drivers.get(pins.get("B1"), (None, None))[0]
        if pins.get("A1") not in enable:
            return sinks[0][0], "A1 is not on the scan-enable tree"
        if inverter is None or not instances[inverter][0].startswith("INV") or instances[inverter][1].get("A") not in enable:
            return sinks[0][0], "B1 is not driven by an inverter of the scan-enable tree"
        return sinks[0][0], None

    def onward(net, refused):
        found = []
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if repeater(cell) and output_net(name):
                found += onward(output_net(name), refused)
            elif pin == "SI" and cell.startswith("SDFH"):
                found.append(name)
            elif pin == "A2" and cell.startswith("AO22"):
                flop, fault = mux_flop(name)
                if flop and fault:
                    refused.append(f"{name} ({fault})")
                elif flop:
                    found.append(flop)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(net)
        return found

    traced = {}
    spliced = []
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        members = []
        seen = set()
        while True:
            refused = []
            following = onward(net, refused)
            after = (members[-1] if members else net).lstrip("\\")
            if refused:
                fail(f"chain {chain} reaches {', '.join(refused)} after {after}, which is no scan mux")
            if len(following) != 1:
                fail(f"chain {chain} goes on to {len(following)} scan inputs or ports after {after}")
            if following[0] == f"scan_out[{chain}]":
                break
            if following[0].startswith("scan_out[") or following[0] in seen:
                fail(f"chain {chain} reaches {following[0]} after {after}")
            flop = following[0]
            if not instances[flop][0].startswith("SDFH"):
                spliced.append((chain, flop, after))
            members.append(flop)
            seen.add(flop)
            net = instances[flop][1].get("QN")
            if net is None:
                fail(f"chain {chain} stops at {flop}, whose QN is open")
        traced[chain] = members
    return traced, spliced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--spliced-flops", action="store_true")
    args = parser.parse_args()

    # Chain lengths for the testbench
    chains = read_chains(args.chains, args.chain_count)
    with open(args.lengths, "w") as output:
        for chain in range(args.chain_count):
            output.write(f"{chains[chain][0]:x}\n")
    total = sum(length for length, _, _ in chains.values())
    print(f"scan_shift_prepare: {args.chain_count} chains, {total} scan flops, "
          f"lengths {min(c[0] for c in chains.values())} to {max(c[0] for c in chains.values())}")

    # Trace the chains in the netlist and hold the table to them
    if args.spliced_flops:
        traced, spliced = trace_chains(args.netlist, args.models[0], args.chain_count)
        for chain, flop, after in spliced:
            flop = flop.lstrip("\\")
            print(f"scan_shift_prepare: chain {chain} takes {flop} after {after}, through its scan mux")
        # The table writes names as the database does (a\[0\]), the netlist as Verilog does (\a[0])
        for chain in range(args.chain_count):
            length, head, tail = chains[chain]
            members = [name.replace("\\", "") for name in traced[chain]] or ["no flop"]
            if len(traced[chain]) != length or members[0] != head.replace("\\", "") or members[-1] != tail.replace("\\", ""):
                fail(f"chain {chain} has {len(traced[chain])} flops in the netlist ({members[0]} to {members[-1]}), "
                     f"the table {length} ({head} to {tail})")
        print(f"scan_shift_prepare: the netlist's chains match the table, with {len(spliced)} spliced "
              f"{'flop' if len(spliced) == 1 else 'flops'}")

    # Match every cell of the netlist with a model
    top, connected, physical = used_cells(args.netlist)
    if top != "dit_tile":
        fail(f"{args.netlist} has top module {top}, not dit_tile")
    models = defined_modules(args.models)
    missing = sorted(connected - models)
    if missing:
        fail(f"no model for {len(missing)} cell types: {' '.join(missing[:10])}")

    # Stub the physical cells, which have no pins
    stubs = sorted(physical - models)
    with open(args.stubs, "w") as output:
        output.write("// Physical cells without pins\n")
        for cell in stubs:
            output.write(f"module {cell} ();\nendmodule\n")
    print(f"scan_shift_prepare: {len(connected)} cell types modelled, {len(stubs)} physical cell types stubbed")


if __name__ == "__main__":
    main()
