#!/usr/bin/env python3
"""Show that the bench catches each one-line RTL fault of a list.

Each source (the repository or a release build folder) is copied once unchanged and once per
fault, with that one line replaced, and each copy runs the fault's bench runs at every PE_ROWS
given, through release22/bench_rows.sh. The check passes when every unchanged copy passes its
runs and every faulted copy builds and fails each of its runs with the bench's own BENCH FAIL.
Anything else fails it: a fault whose text no longer stands at its line, a build that fails, a
run that passes on a faulted copy, a run that times out or crashes, or a missing verdict line.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH_ROWS = os.path.join(ROOT, "release22", "bench_rows.sh")


class Failure(Exception):
    pass


def read_list(path):
    """Read the fault list: name, file, line, old text, new text, runs."""
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                raise Failure(f"{path} line {number}: {len(fields)} fields, expected 6")
            name, file_name, line_text, old, new, runs = fields
            if not re.fullmatch(r"[A-Za-z0-9_]+", name):
                raise Failure(f"{path} line {number}: fault name {name!r} is not a plain word")
            if not line_text.isdigit() or int(line_text) < 1:
                raise Failure(f"{path} line {number}: line {line_text!r} is not a line number")
            tests = [run.strip() for run in runs.split(";") if run.strip()]
            if not tests or not old.strip():
                raise Failure(f"{path} line {number}: no old text or no bench run")
            faults.append({"name": name, "file": file_name, "line": int(line_text), "old": old.strip(),
                           "new": new, "tests": tests})
    if not faults:
        raise Failure(f"{path} lists no fault")
    names = [fault["name"] for fault in faults]
    if len(set(names)) != len(names):
        raise Failure(f"{path} names a fault twice")
    return faults


def make_copy(source, target):
    """Copy a source's RTL, bench and model, with design.json pointing into the copy."""
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for folder in ("rtl", "tb", "model"):
        if not os.path.isdir(os.path.join(source, folder)):
            raise Failure(f"{source} has no {folder}/")
        shutil.copytree(os.path.join(source, folder), os.path.join(target, folder))
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    # design.json names files from the repository's root or absolutely
    def moved(path):
        full = os.path.realpath(os.path.join(ROOT, path))
        inner = os.path.relpath(full, os.path.realpath(source))
        if inner.startswith(".."):
            raise Failure(f"{source}/design.json names {path}, which is not in {source}")
        return os.path.join(target, inner)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    with open(os.path.join(target, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)


def apply_fault(target, fault):
    """Replace the fault's line in the copy, keeping its indentation."""
    path = os.path.join(target, fault["file"])
    if not os.path.isfile(path):
        raise Failure(f"fault {fault['name']}: {fault['file']} is missing")
    with open(path) as handle:
        lines = handle.readlines()
    index = fault["line"] - 1
    if index >= len(lines) or lines[index].strip() != fault["old"]:
        seen = lines[index].strip() if index < len(lines) else "(past the end)"
        raise Failure(f"fault {fault['name']}: {fault['file']} line {fault['line']} reads {seen!r}, "
                      f"not {fault['old']!r}")
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + fault["new"] + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)


def run_rows(copy, rows, tests, log_path):
    """Run bench_rows.sh on a copy and return its per-test verdicts and whether it built."""
    work = os.path.join(copy, f"rows{rows}")
    environment = dict(os.environ, BENCH_ROWS_WORK=work)
    with open(log_path, "w") as log:
        subprocess.run(["bash", BENCH_ROWS, copy, str(rows)] + tests, stdout=log, stderr=subprocess.STDOUT,
                       env=environment, cwd=ROOT, check=False)
    with open(log_path) as log:
        text = log.read()
    built = re.search(r"^bench_rows: built in ", text, re.M) is not None
    verdicts = {}
    for test in tests:
        name = re.escape(test)
        if re.search(rf"^bench_rows: PASS {name} at PE_ROWS {rows} ", text, re.M):
            verdicts[test] = "PASS"
        elif re.search(rf"^bench_rows: FAIL {name} at PE_ROWS {rows} ", text, re.M):
            verdicts[test] = "FAIL" if bench_failed(work, test) else "no BENCH FAIL"
        else:
            verdicts[test] = "none"
    return built, verdicts


def bench_failed(work, test):
    """Whether a run's own log ends in the bench's BENCH FAIL verdict, not in a time-out or crash."""
    words = test.split()
    name = " ".join([words[0]] + words[1:])
    log = os.path.join(work, "run_" + re.sub(r"[^a-zA-Z0-9_=,]", "_", name) + ".log")
    if not os.path.isfile(log):
        return False
    with open(log, errors="replace") as handle:
        verdicts = [line.strip() for line in handle if line.startswith("BENCH ")]
    return bool(verdicts) and verdicts[-1] == "BENCH FAIL"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", default=os.path.join(ROOT, "tests", "faults", "faults.tsv"))
    parser.add_argument("--source", action="append", required=True,
                        help="LABEL=FOLDER, a folder with rtl/, tb/, model/ and design.json")
    parser.add_argument("--rows", type=int, nargs="+", default=[3, 4])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "bench_faults"))
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    try:
        faults = read_list(arguments.list)
    except (Failure, OSError) as error:
        print(f"bench_faults: FAIL {error}")
        return 1
    tests = []
    for fault in faults:
        tests += [test for test in fault["tests"] if test not in tests]

    # Make every copy first, so that a stale fault fails before any build
    jobs = []
    failures = []
    work = os.path.realpath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for item in arguments.source:
        label, _, folder = item.partition("=")
        if not label or not folder or not re.fullmatch(r"[A-Za-z0-9_.]+", label):
            print(f"bench_faults: FAIL source {item!r} is not LABEL=FOLDER")
            return 1
        source = os.path.realpath(os.path.join(ROOT, folder))
        for fault in [None] + faults:
            name = "unchanged" if fault is None else fault["name"]
            copy = os.path.join(work, label, name)
            try:
                make_copy(source, copy)
                if fault is not None:
                    apply_fault(copy, fault)
            except (Failure, OSError, ValueError, KeyError) as error:
                failures.append(f"{label}: {error}")
                continue
            for rows in arguments.rows:
                jobs.append((label, fault, copy, rows, tests if fault is None else fault["tests"]))
    for failure in failures:
        print(f"bench_faults: FAIL {failure}")
    if failures:
        return 1

    print(f"bench_faults: {len(faults)} faults, {len(arguments.source)} sources, PE_ROWS "
          f"{' '.join(str(rows) for rows in arguments.rows)}, {len(jobs)} builds")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = [pool.submit(run_rows, copy, rows, run_tests, os.path.join(copy, f"rows{rows}.log"))
                   for label, fault, copy, rows, run_tests in jobs]
        outcomes = [result.result() for result in results]

    caught = 0
    for (label, fault, copy, rows, run_tests), (built, verdicts) in zip(jobs, outcomes):
        log = os.path.join(copy, f"rows{rows}.log")
        name = "unchanged" if fault is None else fault["name"]
        if not built:
            failures.append(f"{label} {name} at PE_ROWS {rows}: no build, log {log}")
            continue
        for test in run_tests:
            verdict = verdicts[test]
            if verdict == "none":
                failures.append(f"{label} {name} at PE_ROWS {rows}: no verdict for {test}, log {log}")
            elif verdict == "no BENCH FAIL":
                failures.append(f"{label} {name} at PE_ROWS {rows}: {test} stopped without the bench's "
                                f"BENCH FAIL (time-out or crash), log {log}")
            elif fault is None and verdict != "PASS":
                failures.append(f"{label} unchanged at PE_ROWS {rows}: {test} fails, log {log}")
            elif fault is not None and verdict != "FAIL":
                failures.append(f"{label} {name} at PE_ROWS {rows}: {test} passes, so the fault is not "
                                f"caught, log {log}")
            elif fault is None:
                print(f"bench_faults: PASS {label} unchanged, {test} at PE_ROWS {rows}")
            else:
                caught += 1
                print(f"bench_faults: CAUGHT {label} {name}, {test} fails at PE_ROWS {rows}")
    for failure in failures:
        print(f"bench_faults: FAIL {failure}")
    print(f"bench_faults: {caught} fault runs caught, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
