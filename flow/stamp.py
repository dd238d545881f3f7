#!/usr/bin/env python3
# Content stamps for flow checkpoints
import hashlib
import os
import sys


def digest(inputs):
    total = hashlib.sha256()
    for name in inputs:
        if not os.path.isfile(name):
            return "missing:" + name
        content = hashlib.sha256()
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                content.update(block)
        total.update(f"{name} {content.hexdigest()}\n".encode())
    return total.hexdigest()


def main():
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP OUTPUT [INPUT]...", file=sys.stderr)
        return 2
    stamp, output, inputs = sys.argv[1], sys.argv[2], sys.argv[3:]

    # Print the inputs' digest, and pass only if the output was made from exactly these inputs
    current = digest(inputs)
    print(current)
    if current.startswith("missing:") or not os.path.isfile(output) or not os.path.isfile(stamp):
        return 1
    with open(stamp) as handle:
        return 0 if handle.read().strip() == current else 1


if __name__ == "__main__":
    sys.exit(main())
