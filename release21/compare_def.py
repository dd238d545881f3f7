#!/usr/bin/env python3
# DEF comparison of unchanged nets

import argparse
import hashlib
import multiprocessing
import re
import sys
import time
from collections import Counter

NET_SECTIONS = {"NETS", "SPECIALNETS"}
KEYED_SECTIONS = {"COMPONENTS", "PINS", "VIAS"}
PLAIN_SECTIONS = {"BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                  "SLOTS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}
TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
WIRING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ITEM_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}
VIA_NAME = re.compile(r"[A-Za-z_][\w.\-\[\]\\]*$")
SHOWN = 5


class Unreadable(Exception):
    pass


def log(message):
    print(f"compare_def: {message}", flush=True)


def digest(lines):
    return hashlib.blake2b("\n".join(sorted(lines)).encode(), digest_size=16).digest()


# Statements of a DEF, as (line, section, tokens)
def statements(path):
    section = None
    tokens = []
    start = 0
    with open(path, encoding="ascii", errors="strict") as stream:
        try:
            for number, line in enumerate(stream, 1):
                if "#" in line:
                    line = line.split("#", 1)[0]
                parts = line.split()
                if not parts:
                    continue
                if not tokens:
                    start = number
                    if parts[0] == "END":
                        if len(parts) != 2:
                            raise Unreadable(f"{path}:{number}: unread END line: {line.strip()}")
                        if parts[1] == "DESIGN":
                            yield number, None, parts
                            return
                        if parts[1] != section:
                            raise Unreadable(f"{path}:{number}: END {parts[1]} inside {section or 'no section'}")
                        yield number, section, parts
                        section = None
                        continue
                if parts[-1] == ";" and parts.count(";") == 1:
                    tokens.extend(parts)
                elif ";" not in parts:
                    tokens.extend(parts)
                    continue
                else:
                    for part in parts:
                        tokens.append(part)
                        if part == ";":
                            if section is None and tokens[0] in NET_SECTIONS | KEYED_SECTIONS | PLAIN_SECTIONS:
                                section = tokens[0]
                            yield start, section, tokens
                            tokens = []
                            start = number
                    continue
                if section is None and tokens[0] in NET_SECTIONS | KEYED_SECTIONS | PLAIN_SECTIONS:
                    section = tokens[0]
                yield start, section, tokens
                tokens = []
        except UnicodeDecodeError as error:
            raise Unreadable(f"{path}: not ASCII text ({error})")
    raise Unreadable(f"{path}: ends without END DESIGN")


# One point of a routing path, its stars resolved
def read_point(tokens, i, previous):
    end = tokens.index(")", i)
    values = tokens[i + 1:end]
    if len(values) not in (2, 3):
        raise ValueError("a point has %d values" % len(values))
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = "" if len(values) == 2 else values[2]
    if (values[0] == "*" or values[1] == "*") and previous[0] is None:
        raise ValueError("a star with no point before it")
    return (x, y, extension), end + 1


# Split one wiring item into shapes, each a string
def read_item(tokens, i, end, status, special, shapes, vias):
    layer = tokens[i]
    i += 1
    width = ""
    if special:
        width = tokens[i]
        int(width)
        i += 1
    options = []
    while i < end and tokens[i] == "+" and tokens[i + 1] in ITEM_OPTIONS:
        options.append(tokens[i + 1] + "=" + tokens[i + 2])
        i += 3
    if i < end and tokens[i] == "TAPER":
        options.append("TAPER")
        i += 1
    elif i < end and tokens[i] == "TAPERRULE":
        options.append("TAPERRULE=" + tokens[i + 1])
        i += 2
    head = f"{status} {layer} {width} {','.join(options)}"
    first = len(shapes)
    point = (None, None, "")
    points = 0
    mask = ""
    while i < end and tokens[i] not in ("NEW", "+"):
        token = tokens[i]
        if token == "(":
            following, i = read_point(tokens, i, point)
            if points:
                a, b = sorted((point, following))
                shapes.append(f"S {head} {mask} {a[0]} {a[1]} {a[2]} {b[0]} {b[1]} {b[2]}")
            point = following
            points += 1
            mask = ""
        elif token == "MASK":
            mask = "mask=" + tokens[i + 1]
            i += 2
        elif token == "RECT":
            if tokens[i + 1] != "(" or tokens[i + 6] != ")" or point[0] is None:
                raise ValueError("a RECT without four offsets after a point")
            x1, y1, x2, y2 = (int(value) for value in tokens[i + 2:i + 6])
            shapes.append(f"R {head} {mask} {point[0] + x1} {point[1] + y1} {point[0] + x2} {point[1] + y2}")
            mask = ""
            i += 7
        elif token == "VIRTUAL":
            following, i = read_point(tokens, i + 1, point)
            shapes.append(f"J {head} {point[0]} {point[1]} {following[0]} {following[1]}")
            point = following
            points = 1
        elif VIA_NAME.match(token):
            if point[0] is None:
                raise ValueError(f"via {token} before any point")
            orient = ""
            if i + 1 < end and tokens[i + 1] in ORIENTS:
                orient = tokens[i + 1]
                i += 1
            shapes.append(f"V {head} {mask} {token} {orient} {point[0]} {point[1]}")
            vias.add(token)
            # The layer after a via is the via's other layer, named by the via alone
            head = f"{status} {layer}>{token} {width} {','.join(options)}"
            layer = f"{layer}>{token}"
            mask = ""
            i += 1
        else:
            raise ValueError(f"unexpected '{token}'")
    if len(shapes) == first:
        if points != 1:
            raise ValueError("a wiring item with no shape")
        shapes.append(f"P {head} {point[0]} {point[1]} {point[2]}")
    return i


# Pins, attributes and wiring shapes of one net
def read_net(tokens, special):
    if tokens[0] != "-" or len(tokens) < 3:
        raise ValueError("a net does not start with '- name'")
    name = tokens[1]
    end = len(tokens) - 1
    i = 2
    pins = []
    while i < end and tokens[i] == "(":
        close = tokens.index(")", i)
        pins.append(" ".join(tokens[i + 1:close]))
        i = close + 1
    attributes = []
    shapes = []
    vias = set()
    while i < end:
        if tokens[i] != "+" or i + 1 >= end:
            raise ValueError(f"unexpected '{tokens[i]}'")
        key = tokens[i + 1]
        if key in WIRING_STATUS:
            status = key
            i += 2
            if key == "SHIELD":
                status = f"SHIELD={tokens[i]}"
                i += 1
            if key == "NOSHIELD" or i < end and tokens[i] != "+":
                while True:
                    i = read_item(tokens, i, end, status, special, shapes, vias)
                    if i < end and tokens[i] == "NEW":
                        i += 1
                        continue
                    break
            attributes.append(key)
        elif special and key in ("RECT", "POLYGON", "VIA"):
            close = i + 2
            while close < end and tokens[close] != "+":
                close += 1
            shapes.append(f"{key} " + " ".join(tokens[i + 2:close]))
            i = close
        else:
            close = i + 2
            while close < end and tokens[close] != "+":
                close += 1
            attributes.append(" ".join(tokens[i + 1:close]))
            i = close
    return name, pins, sorted(set(attributes)), shapes, vias


def summarize(path, changed):
    log(f"reading {path}")
    start = time.time()
    summary = {"nets": {}, "special": {}, "components": {}, "pins": {}, "vias": {}, "vias_used": set(),
               "plain": Counter(), "declared": {}, "counted": Counter()}
    current = None
    for number, section, tokens in statements(path):
        if tokens[0] == "END":
            if tokens[1] == "DESIGN":
                break
            declared = summary["declared"].get(section)
            if declared is not None and declared != summary["counted"][section]:
                raise Unreadable(f"{path}:{number}: {section} declares {declared} and holds {summary['counted'][section]}")
            log(f"{path}: {section} read, {summary['counted'][section]} statements ({time.time() - start:.0f} s)")
            current = None
            continue
        if section is not None and current is None:
            current = section
            if len(tokens) != 3 or not tokens[1].isdigit():
                raise Unreadable(f"{path}:{number}: unread section head: {' '.join(tokens[:6])}")
            summary["declared"][section] = int(tokens[1])
            continue
        if section is None:
            if tokens[0] not in TOP_STATEMENTS:
                raise Unreadable(f"{path}:{number}: unread statement: {' '.join(tokens[:8])}")
            summary["plain"][" ".join(tokens)] += 1
            continue
        summary["counted"][section] += 1
        if summary["counted"][section] % 200000 == 0:
            log(f"{path}: {summary['counted'][section]} {section} statements ({time.time() - start:.0f} s)")
        try:
            if section in NET_SECTIONS:
                name, pins, attributes, shapes, vias = read_net(tokens, section == "SPECIALNETS")
                target = summary["nets" if section == "NETS" else "special"]
                if name in target:
                    raise ValueError(f"net {name} is written twice")
                target[name] = (digest(pins), len(pins), digest(shapes), len(shapes), tuple(attributes))
                if name not in changed:
                    summary["vias_used"] |= vias
            elif section in KEYED_SECTIONS:
                if tokens[0] != "-" or len(tokens) < 3:
                    raise ValueError("no '- name'")
                target = summary[section.lower()]
                if tokens[1] in target:
                    raise ValueError(f"{tokens[1]} is written twice")
                target[tokens[1]] = " ".join(tokens[2:-1])
            else:
                summary["plain"][section + " " + " ".join(tokens)] += 1
        except (ValueError, IndexError) as error:
            raise Unreadable(f"{path}:{number}: unread {section} statement ({error}): {' '.join(tokens[:10])}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in summary["declared"]:
            raise Unreadable(f"{path}: no {section} section")
    log(f"{path}: {len(summary['nets'])} nets, {len(summary['components'])} components, "
        f"{len(summary['pins'])} pins, {len(summary['special'])} special nets in {time.time() - start:.0f} s")
    return summary


def summarize_safely(arguments):
    try:
        return summarize(*arguments)
    except (Unreadable, OSError) as error:
        return str(error)


# Shapes and pins of a few nets, for the report
def net_details(path, names):
    details = {}
    for _, section, tokens in statements(path):
        if section == "NETS" and tokens[0] == "-" and tokens[1] in names:
            name, pins, attributes, shapes, _ = read_net(tokens, False)
            details[name] = (Counter(pins), Counter(shapes), attributes)
    return details


def placement(text):
    fields = text.split()
    for index, field in enumerate(fields):
        if field in PLACEMENTS:
            return fields[0], " ".join(fields[index:index + 6]) if field != "UNPLACED" else field
    return fields[0] if fields else "", "no placement"


def compare_components(base, eco, faults):
    for name, text in base.items():
        if name not in eco:
            faults.append(("component", name, "removed"))
        elif eco[name] != text:
            master, where = placement(text)
            eco_master, eco_where = placement(eco[name])
            if master != eco_master:
                faults.append(("component", name, f"master {master} became {eco_master}"))
            elif where != eco_where:
                faults.append(("component", name, f"{where} became {eco_where}"))
            else:
                faults.append(("component", name, f"'{text}' became '{eco[name]}'"))
    for name in eco:
        if name not in base:
            faults.append(("component", name, f"added ({eco[name]})"))


def compare_keyed(kind, base, eco, faults):
    for name, text in base.items():
        if name not in eco:
            faults.append((kind, name, "removed"))
        elif eco[name] != text:
            faults.append((kind, name, "differs"))
    for name in eco:
        if name not in base:
            faults.append((kind, name, "added"))


def describe(base_net, eco_net):
    base_pins, base_pin_count, base_shapes, base_shape_count, base_attributes = base_net
    eco_pins, eco_pin_count, eco_shapes, eco_shape_count, eco_attributes = eco_net
    parts = []
    if base_pins != eco_pins:
        parts.append(f"pins {base_pin_count} became {eco_pin_count}")
    if base_shapes != eco_shapes:
        parts.append(f"wiring differs ({base_shape_count} shapes in the base, {eco_shape_count} in the ECO)")
    if base_attributes != eco_attributes:
        parts.append(f"attributes {' / '.join(base_attributes)} became {' / '.join(eco_attributes)}")
    return ", ".join(parts)


def read_change_list(path):
    names = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split()
            if len(fields) > 1:
                raise Unreadable(f"{path}:{number}: more than one name: {line.strip()}")
            if fields:
                names.add(fields[0])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    start = time.time()

    # Read both files side by side
    try:
        changed = read_change_list(args.nets)
    except (Unreadable, OSError) as error:
        log(f"FAIL cannot read the change list: {error}")
        return 2
    log(f"{len(changed)} nets in the change list {args.nets}")
    with multiprocessing.Pool(2) as pool:
        base, eco = pool.map(summarize_safely, [(args.base_def, changed), (args.eco_def, changed)])
    for summary in (base, eco):
        if isinstance(summary, str):
            log(f"FAIL cannot read {summary}")
            return 2

    # Compare everything but the nets
    faults = []
    for text in (base["plain"] - eco["plain"]):
        faults.append(("statement", text.split()[0], f"only in the base: {text[:120]}"))
    rules_of_change = {attribute.split()[1] for name, net in eco["nets"].items() if name in changed
                       for attribute in net[4] if attribute.startswith("NONDEFAULTRULE ")}
    for text in (eco["plain"] - base["plain"]):
        words = text.split()
        if words[:2] == ["NONDEFAULTRULES", "-"] and words[2] in rules_of_change:
            log(f"rule {words[2]} added, used by change nets only")
            continue
        faults.append(("statement", words[0], f"only in the ECO: {text[:120]}"))
    compare_components(base["components"], eco["components"], faults)
    compare_keyed("pin", base["pins"], eco["pins"], faults)
    compare_keyed("special net", base["special"], eco["special"], faults)
    for name, text in base["vias"].items():
        if name in eco["vias"] and eco["vias"][name] != text:
            faults.append(("via", name, "defined differently"))
        elif name not in eco["vias"] and name in eco["vias_used"]:
            faults.append(("via", name, "removed, and used by an unchanged net"))

    # Compare the nets
    report = []
    unchanged = 0
    differing = []
    for name, base_net in base["nets"].items():
        eco_net = eco["nets"].get(name)
        if name in changed:
            if eco_net is None:
                report.append(f"changed net {name}: removed, base {base_net[1]} pins, {base_net[3]} shapes")
            else:
                state = describe(base_net, eco_net) or "identical"
                report.append(f"changed net {name}: base {base_net[1]} pins, {base_net[3]} shapes; "
                              f"ECO {eco_net[1]} pins, {eco_net[3]} shapes; {state}")
        elif eco_net is None:
            faults.append(("net", name, "removed"))
        elif eco_net != base_net:
            faults.append(("net", name, describe(base_net, eco_net)))
            differing.append(name)
        else:
            unchanged += 1
    for name, eco_net in eco["nets"].items():
        if name in base["nets"]:
            continue
        if name in changed:
            report.append(f"changed net {name}: added, ECO {eco_net[1]} pins, {eco_net[3]} shapes")
        else:
            faults.append(("net", name, "added, not in the change list"))
    for name in sorted(changed - set(base["nets"]) - set(eco["nets"])):
        faults.append(("change list", name, "names no net of either DEF"))
    log(f"{unchanged} unchanged nets equal, {len(changed)} changed nets listed")
    for line in report:
        log(line)

    # Show the shapes of the first differing nets
    details = []
    if differing:
        shown = set(differing[:SHOWN])
        base_details = net_details(args.base_def, shown)
        eco_details = net_details(args.eco_def, shown)
        for name in differing[:SHOWN]:
            base_pins, base_shapes, _ = base_details[name]
            eco_pins, eco_shapes, _ = eco_details[name]
            for label, counter in (("only in the base", base_shapes - eco_shapes), ("only in the ECO", eco_shapes - base_shapes),
                                   ("pin only in the base", base_pins - eco_pins), ("pin only in the ECO", eco_pins - base_pins)):
                for item in list(counter.elements())[:4]:
                    details.append(f"net {name}: {label}: {' '.join(item.split())}")
    for line in details:
        log(line)

    # Write the report and the verdict
    if args.report:
        with open(args.report, "w") as output:
            output.write(f"# {args.base_def} against {args.eco_def}, change list {args.nets}\n")
            for line in report + details:
                output.write(line + "\n")
            for kind, name, text in faults:
                output.write(f"FAIL {kind} {name}: {text}\n")
    elapsed = time.time() - start
    if faults:
        for kind, name, text in faults[:SHOWN]:
            log(f"FAIL {kind} {name}: {text}")
        names = ", ".join(f"{kind} {name}" for kind, name, _ in faults[:SHOWN])
        more = f" and {len(faults) - SHOWN} more" if len(faults) > SHOWN else ""
        noun = "difference" if len(faults) == 1 else "differences"
        log(f"FAIL {len(faults)} {noun} outside the change list: {names}{more} ({elapsed:.0f} s)")
        return 1
    log(f"PASS {unchanged} unchanged nets, {len(base['components'])} components, {len(base['pins'])} pins and "
        f"{len(base['special'])} special nets equal; {len(changed)} changed nets listed ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
