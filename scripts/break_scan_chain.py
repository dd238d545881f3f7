#!/usr/bin/env python3
# Scan chain breaker for the simulation's own test

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Find the tail flop of the chain
    tail = None
    with open(args.chains) as table:
        for line in table:
            fields = line.split()
            if len(fields) == 4 and fields[0] == str(args.chain):
                tail = fields[3].replace("\\", "")
    if tail is None:
        print(f"break_scan_chain: FAIL chain {args.chain} is not in {args.chains}")
        sys.exit(1)
    name = tail if re.fullmatch(r"[A-Za-z_][\w$]*", tail) else "\\" + tail + " "

    # Tie its scan input low
    with open(args.netlist) as source:
        text = source.read()
    start = text.find(" " + name + " (")
    if start < 0:
        print(f"break_scan_chain: FAIL no instance {tail} in {args.netlist}")
        sys.exit(1)
    end = text.index(");", start)
    instance = text[start:end]
    broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
    if count != 1:
        print(f"break_scan_chain: FAIL instance {tail} has {count} SI pins")
        sys.exit(1)
    with open(args.output, "w") as output:
        output.write(text[:start] + broken + text[end:])
    print(f"break_scan_chain: chain {args.chain} opened at the scan input of {tail}")


if __name__ == "__main__":
    main()
