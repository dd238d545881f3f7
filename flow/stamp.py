#!/usr/bin/env python3
# Content stamps for flow checkpoints
import hashlib
import os
import re
import sys

# An input given as settings:PATH counts only the settings that the stage's scripts read:
# each top-level 'set NAME' line of PATH whose NAME appears as $NAME or $::NAME in another
# input ending in .tcl, and every other line of PATH but comments and blank lines. A setting that
# only a later stage reads then does not rerun this one.
SETTINGS = "settings:"
SET_LINE = re.compile(r"^set\s+(\w+)\s")
REFERENCE = re.compile(r"\$\{?(?:::)?(\w+)")


def referenced(inputs):
    names = set()
    for name in inputs:
        if name.endswith(".tcl") and not name.startswith(SETTINGS) and os.path.isfile(name):
            with open(name, encoding="utf-8") as handle:
                names.update(REFERENCE.findall(handle.read()))
    return names


def settings_content(path, names):
    kept = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = SET_LINE.match(line)
            if match is None or match.group(1) in names:
                kept.append(line)
    return "".join(kept).encode()


def digest(inputs):
    total = hashlib.sha256()
    names = None
    for name in inputs:
        path = name[len(SETTINGS):] if name.startswith(SETTINGS) else name
        if not os.path.isfile(path):
            return "missing:" + path
        content = hashlib.sha256()
        if name.startswith(SETTINGS):
            if names is None:
                names = referenced(inputs)
            content.update(settings_content(path, names))
        else:
            with open(path, "rb") as handle:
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
