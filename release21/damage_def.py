#!/usr/bin/env python3
# Damaged DEF copies for the comparison's failing cases

import argparse
import re
import sys

VIA_ITEM = re.compile(r"^(\s*(?:NEW|\+ ROUTED) (\S+) \( )(-?\d+)( -?\d+ \) [A-Za-z_]\S*)(.*)$")
PLACED = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)$")


def read_change_list(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            fields = line.split("#", 1)[0].split()
            if fields:
                names.add(fields[0])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--via-of-unchanged-net", metavar="CHANGE_NETS",
                        help="move the first via of the first net outside this list by one track pitch")
    target.add_argument("--component", action="store_true",
                        help="move the first placed logic cell by one site")
    args = parser.parse_args()
    changed = read_change_list(args.via_of_unchanged_net) if args.via_of_unchanged_net else set()

    # Copy the DEF, changing one line
    pitches = {}
    site = None
    section = None
    net = None
    done = None
    with open(args.source) as source, open(args.output, "w") as output:
        for line in source:
            if done is None:
                fields = line.split()
                if fields[:1] == ["TRACKS"] and fields[1] == "X":
                    pitches.setdefault(fields[-2], int(fields[6]))
                elif fields[:1] == ["ROW"] and site is None:
                    site = int(fields[-3])
                elif fields[:1] in (["COMPONENTS"], ["NETS"]):
                    section = fields[0]
                elif fields[:1] == ["END"]:
                    section = None
                elif section == "COMPONENTS" and args.component:
                    match = PLACED.match(line)
                    if match and not match.group(3).startswith(("FILLER", "TAPCELL", "DECAP")):
                        x = int(match.group(4))
                        line = f"{match.group(1)}{x + site}{match.group(5)}\n"
                        done = f"component {match.group(2)} moved by {site} in x, from x {x} to {x + site}"
                elif section == "NETS" and args.via_of_unchanged_net:
                    if fields[:1] == ["-"]:
                        net = fields[1]
                    elif net not in changed:
                        match = VIA_ITEM.match(line)
                        if match and match.group(2) in pitches:
                            x = int(match.group(3))
                            pitch = pitches[match.group(2)]
                            line = f"{match.group(1)}{x + pitch}{match.group(4)}{match.group(5)}\n"
                            done = f"net {net} has a via moved by the {match.group(2)} pitch {pitch}, from x {x} to {x + pitch}"
            output.write(line)
    if done is None:
        print("damage_def: FAIL nothing to change in " + args.source)
        return 1
    print(f"damage_def: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
