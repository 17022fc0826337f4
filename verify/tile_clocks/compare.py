#!/usr/bin/env python3
"""Run the bench's sign-off runs on two builds and compare their cycle traces."""

import argparse
import json
import pathlib
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

UNITS = ["operand", "scaled", "unit_a", "compensate_a", "unit_b", "unit_c", "compensate_bc",
         "write_back", "padding", "sequence_0", "sequence_1"]
FIELDS = ["snapshot_ready", "result_valid", "result_last", "result_data", "scan_out"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_bench(binary, plusargs, period, folder, label):
    log = folder / f"{label}.log"
    trace = folder / f"{label}.trace"
    trace.unlink(missing_ok=True)
    command = [str(binary), *plusargs.split(), f"+trace={trace}", f"+period_ns={period}"]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not any(
        "BENCH FAIL" in line or "%Error" in line for line in lines)
    return {"status": status, "passed": passed, "trace": trace, "log": log}


def describe(reference, candidate):
    """Names of the fields of two trace lines that differ"""
    old = reference.split()
    new = candidate.split()
    if len(old) != len(new):
        return ["line format"]
    names = []
    for index, name in enumerate(FIELDS):
        if old[index + 1] != new[index + 1]:
            names.append(f"{name} {old[index + 1]} -> {new[index + 1]}")
    for tile in range(4):
        before = int(old[6 + tile], 16)
        after = int(new[6 + tile], 16)
        for bit, unit in enumerate(reversed(UNITS)):
            if (before ^ after) >> bit & 1:
                names.append(f"u_tile{tile} {unit} enable {before >> bit & 1} -> {after >> bit & 1}")
    return names


def first_difference(reference_trace, candidate_trace):
    """Cycle and fields of the first line that differs, or None"""
    with open(reference_trace) as old, open(candidate_trace) as new:
        for count, (reference, candidate) in enumerate(zip(old, new), start=1):
            if reference != candidate:
                return reference.split()[0], describe(reference, candidate)
        reference_rest = old.readline()
        candidate_rest = new.readline()
        if reference_rest or candidate_rest:
            cycle = (reference_rest or candidate_rest).split()[0]
            which = "reference" if reference_rest else "candidate"
            return cycle, [f"only the {which} run goes on (its trace is longer after {count} cycles)"]
    return None


def compare(plusargs, arguments):
    name = run_name(plusargs)
    folder = arguments.out / name
    folder.mkdir(parents=True, exist_ok=True)
    reference = run_bench(arguments.reference, plusargs, arguments.period, folder, "reference")
    candidate = run_bench(arguments.candidate, plusargs, arguments.period, folder, "candidate")

    # A reference that fails, or a run with no trace, leaves nothing to compare
    problems = []
    for label, result in (("reference", reference), ("candidate", candidate)):
        if not result["trace"].is_file() or result["trace"].stat().st_size == 0:
            problems.append(f"{label} wrote no trace (exit {result['status']}, see {result['log']})")
    if reference["status"] != 0 or not reference["passed"]:
        problems.append(f"reference bench failed (exit {reference['status']}, see {reference['log']})")
    if problems:
        return name, "ERROR", problems

    cycles = sum(1 for _ in open(reference["trace"]))
    difference = first_difference(reference["trace"], candidate["trace"])
    if difference is not None:
        cycle, fields = difference
        notes = [f"first difference at cycle {cycle}: {field}" for field in fields[:6]]
        if not candidate["passed"]:
            notes.append(f"candidate bench failed too (exit {candidate['status']}, see {candidate['log']})")
        return name, "FAIL", notes

    # Equal traces still need a bench that passed
    if candidate["status"] != 0 or not candidate["passed"]:
        return name, "FAIL", [f"candidate bench failed (exit {candidate['status']}, see {candidate['log']})"]
    return name, "PASS", [f"same trace, {cycles} cycles"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=pathlib.Path, help="bench built on the older RTL")
    parser.add_argument("candidate", type=pathlib.Path, help="bench built on the RTL under test")
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--period", default="8.5")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    for binary in (arguments.reference, arguments.candidate):
        if not binary.is_file():
            print(f"ERROR: {binary} is missing")
            return 2
    runs = json.loads(arguments.design.read_text())["bench"]["plusargs"]
    if not runs:
        print(f"ERROR: {arguments.design} lists no bench runs")
        return 2

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda plusargs: compare(plusargs, arguments), runs))

    for name, verdict, notes in results:
        print(f"{verdict:5} {name:44} {notes[0] if verdict == 'PASS' else ''}")
        for note in notes if verdict != "PASS" else []:
            print(f"      {note}")
    verdicts = [verdict for _, verdict, _ in results]
    print(f"{verdicts.count('PASS')} of {len(results)} runs equal to the reference, "
          f"{verdicts.count('FAIL')} differ, {verdicts.count('ERROR')} could not be compared")
    if "ERROR" in verdicts:
        return 2
    return 1 if "FAIL" in verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
