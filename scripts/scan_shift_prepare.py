#!/usr/bin/env python3
# Scan shift simulation inputs

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--stubs", required=True)
    args = parser.parse_args()

    # Chain lengths for the testbench
    chains = read_chains(args.chains, args.chain_count)
    with open(args.lengths, "w") as output:
        for chain in range(args.chain_count):
            output.write(f"{chains[chain][0]:x}\n")
    total = sum(length for length, _, _ in chains.values())
    print(f"scan_shift_prepare: {args.chain_count} chains, {total} scan flops, "
          f"lengths {min(c[0] for c in chains.values())} to {max(c[0] for c in chains.values())}")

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
