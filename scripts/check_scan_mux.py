#!/usr/bin/env python3
"""Scan flop function with the scan enable held"""
import argparse
import gzip
import itertools
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("libs", nargs="+")
parser.add_argument("--cells", default=r"SDFH")
args = parser.parse_args()


def fail(message):
    print(f"check_scan_mux: FAIL {message}")
    sys.exit(1)


def evaluate(function, values):
    expression = function.replace("*", " and ").replace("+", " or ").replace("!", " not ")
    if not re.fullmatch(r"[\sA-Za-z()]+", expression):
        raise ValueError(function)
    names = set(re.findall(r"[A-Za-z]+", expression)) - {"and", "or", "not"}
    if not names <= set(values):
        raise ValueError(function)
    return bool(eval(expression, {}, dict(values)))


checked = 0
for lib in args.libs:
    opener = gzip.open if lib.endswith(".gz") else open
    with opener(lib, "rt") as channel:
        text = channel.read()

    # Read each scan flop's next state
    for match in re.finditer(r"cell \((\w+)\) \{", text):
        cell = match.group(1)
        if not cell.startswith(args.cells):
            continue
        end = text.find("cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        state = re.search(r'next_state\s*:\s*"([^"]+)"', body)
        if not state:
            fail(f"{cell} in {lib} has no next_state")

        # Hold SE at 1 and require the same state for both values of D
        for si in (0, 1):
            try:
                low = evaluate(state.group(1), {"SE": 1, "SI": si, "D": 0})
                high = evaluate(state.group(1), {"SE": 1, "SI": si, "D": 1})
            except (ValueError, SyntaxError):
                fail(f"{cell} has a next_state that this check cannot read: {state.group(1)}")
            if low != high:
                fail(f"{cell} in {lib} depends on D with SE at 1: {state.group(1)}")
        checked += 1
        print(f"check_scan_mux: {cell} next state {state.group(1)} ignores D with SE at 1")

if not checked:
    fail(f"no cell named {args.cells}* in {' '.join(args.libs)}")
print(f"check_scan_mux: PASS {checked} scan flops ignore D while scan_en is 1")
