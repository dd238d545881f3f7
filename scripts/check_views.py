#!/usr/bin/env python3
"""Dhahran-DIT hand-off view checks"""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_case_analysis", "set_disable_timing", "set_load", "set_driving_cell", "set_input_transition",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
    "set_operating_conditions", "set_sense", "set_ideal_network",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}
HELPER_WORDS = re.compile(r"sdc\.tcl|/opt/|clock_arrival|mean_clock_arrival|at_mean_arrival")


def check_sdc(files):
    """Every SDC must hold plain SDC commands and no trace of the sign-off helper."""
    failures = 0
    for name in files:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            print(f"check_views: FAIL {name} is missing or empty")
            failures += 1
            continue
        text = re.sub(r"\\\n\s*", " ", path.read_text())
        counts = {}
        problems = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if HELPER_WORDS.search(line):
                problems.append(f"line {number} refers to the helper: {line[:100]}")

            # Object names in braces may hold brackets, so only the words outside braces are commands
            bare = re.sub(r"\{[^{}]*\}", "{}", line)
            command = bare.split()[0]
            if command not in SDC_COMMANDS:
                problems.append(f"line {number} calls {command}, which is not an SDC command")
            for query in re.findall(r"\[\s*([^\s\]]+)", bare):
                if query not in SDC_QUERIES:
                    problems.append(f"line {number} calls {query} inside brackets")
            counts[command] = counts.get(command, 0) + 1
        if "create_clock" not in counts:
            problems.append("no create_clock")
        summary = ", ".join(f"{command} {count}" for command, count in sorted(counts.items()))
        print(f"check_views: {name}: {summary}")
        for problem in problems[:10]:
            print(f"check_views: FAIL {name}: {problem}")
        if problems:
            print(f"check_views: FAIL {name}: {len(problems)} problems")
            failures += 1
    return failures


def read_results(files):
    """Figures of the load-back timing runs, one 'name value' pair a line."""
    figures = {}
    failures = 0
    for name in files:
        path = Path(name)
        if not path.is_file():
            print(f"check_views: FAIL {name} is missing")
            failures += 1
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)", line.strip())
            if not match:
                print(f"check_views: FAIL {name} line {number} cannot be read: {line!r}")
                failures += 1
                continue
            figures[match.group(1)] = float(match.group(2))
    return figures, failures


def compare(args):
    """Worst slacks of the load-back runs against the sign-off run of the same database."""
    failures = 0
    try:
        report = json.loads(Path(args.report).read_text())
        signed = report["figures"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_views: FAIL cannot read the sign-off figures in {args.report}: {error}")
        return 1

    # The sign-off report must belong to this database
    digest = hashlib.sha256(Path(args.odb).read_bytes()).hexdigest()
    # The database is the one that the report's configuration names under [files]: release 1.1's
    # report also lists its start, release 1.0's 6_final.odb, under [frozen]
    # Release 2.0 checks its views from its own build folder, so CHECK_VIEWS_ROOT names the project's
    # root, where the configuration and its paths start.
    root = Path(os.environ.get("CHECK_VIEWS_ROOT", "."))
    try:
        config = tomllib.loads((root / "signoff" / f"{report['name']}.toml").read_text())
        signed_odb = config["files"]["odb"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_views: FAIL cannot read the database of {args.report} from its configuration: {error}")
        return 1
    if (root / signed_odb).resolve() != Path(args.odb).resolve() or inputs.get(signed_odb) != digest:
        print(f"check_views: FAIL {args.report} was not made from {args.odb}")
        failures += 1
    else:
        print(f"check_views: {args.report} was made from {args.odb}")

    measured, unread = read_results(args.results)
    failures += unread
    print(f"check_views: {'figure':<26} {'sign-off':>10} {'views':>10} {'difference':>10}")
    for mode in args.modes:
        for corner in args.corners:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in signed or key not in measured:
                    where = "the sign-off report" if key not in signed else "the load-back results"
                    print(f"check_views: FAIL {key} is missing from {where}")
                    failures += 1
                    continue
                difference = 1000 * (measured[key] - signed[key])
                verdict = "" if abs(difference) <= args.tolerance_ps else f"  FAIL, over {args.tolerance_ps:g} ps"
                print(f"check_views: {key:<26} {1000 * signed[key]:>7.1f} ps {1000 * measured[key]:>7.1f} ps "
                      f"{difference:>+7.1f} ps{verdict}")
                if verdict:
                    failures += 1
    return failures


PORT_DELAY = re.compile(r"(set_(?:input|output)_delay) (-?[\d.]+(?:[eE][-+]?\d+)?) (.*)")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^{}]+)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^{}]+)\}\]")


def port_delays(path):
    """Reference register of each port delay, keyed by the command without its value."""
    delays = {}
    unread = []
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = PORT_DELAY.fullmatch(line)
        if not match:
            unread.append(line)
            continue
        command, _, rest = match.groups()
        reference = REFERENCE.search(rest)
        key = f"{command} {REFERENCE.sub('', rest)}"
        delays[key] = reference.group(1) if reference else None
    return delays, unread


def compare_references(args):
    """Each mode and corner's SDC must count every budget from the register that sign-off took there."""
    failures = 0
    for name in args.sdc:
        path = Path(name)
        match = re.search(r"_([a-z]+)_([A-Z]+)\.sdc$", path.name)
        if not match:
            print(f"check_views: FAIL {name} does not name its mode and corner")
            failures += 1
            continue
        mode, corner = match.groups()
        signed_path = Path(args.signoff_dir) / "timing" / mode / corner / "effective.sdc"
        if not path.is_file() or not signed_path.is_file():
            print(f"check_views: FAIL {path if not path.is_file() else signed_path} is missing")
            failures += 1
            continue
        views, views_unread = port_delays(path)
        signed, signed_unread = port_delays(signed_path)
        if not signed:
            print(f"check_views: FAIL {signed_path} holds no port delay")
            failures += 1
            continue

        # Compare port by port, and name the registers of each clock
        problems = [f"cannot read {line[:100]}" for line in views_unread + signed_unread]
        problems += [f"{key} is missing" for key in sorted(signed.keys() - views.keys())]
        problems += [f"{key} is not in sign-off's constraints" for key in sorted(views.keys() - signed.keys())]
        problems += [f"{key} counts from {views[key]}, sign-off from {signed[key]}"
                     for key in sorted(signed.keys() & views.keys()) if views[key] != signed[key]]
        registers = {}
        for key, reference in views.items():
            clock = CLOCK.search(key)
            if reference and clock:
                registers.setdefault(clock.group(1), set()).add(reference)
        for clock, references in sorted(registers.items()):
            print(f"check_views: {mode} {corner} {clock} budgets count from {', '.join(sorted(references))}")
        print(f"check_views: {mode} {corner}: {len(views)} port delays, {len(problems)} differ from sign-off")
        for problem in problems[:5]:
            print(f"check_views: FAIL {mode} {corner}: {problem}")
        if problems:
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="check that hand-off SDC files are plain SDC")
    sdc.add_argument("files", nargs="+")
    timing = commands.add_parser("compare", help="compare load-back slacks with the sign-off run")
    timing.add_argument("--report", required=True, help="report.json of the sign-off run")
    timing.add_argument("--odb", required=True, help="final database that the views were made from")
    timing.add_argument("--modes", nargs="+", required=True)
    timing.add_argument("--corners", nargs="+", required=True)
    timing.add_argument("--tolerance-ps", type=float, default=5.0)
    timing.add_argument("--results", nargs="+", required=True, help="figures of the load-back timing runs")
    references = commands.add_parser("references", help="compare the reference registers with the sign-off run")
    references.add_argument("--signoff-dir", required=True, help="folder of the sign-off run")
    references.add_argument("sdc", nargs="+", help="hand-off SDC files, named DESIGN_MODE_CORNER.sdc")
    args = parser.parse_args()

    if args.command == "sdc":
        failures = check_sdc(args.files)
    elif args.command == "references":
        failures = compare_references(args)
    else:
        failures = compare(args)
    if failures:
        print(f"check_views: {args.command}: FAIL, {failures} problems")
        return 1
    print(f"check_views: {args.command}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
