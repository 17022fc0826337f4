#!/usr/bin/env python3
"""Standard-cell power of the full-load, quarter-load and idle runs, and the two ratios to full load."""

import argparse
import re
import sys
from pathlib import Path

WINDOW = re.compile(r"^WINDOW (open|closed) at cycle (\d+), (\d+) snapshots taken")


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    return figures


def group_power(report):
    """Internal, switching, leakage and total watts of each group of report_power."""
    groups = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = [float(value) for value in fields[1:5]]
    return groups


def instance_power(report):
    """Summed internal, switching, leakage and total watts of the instances listed."""
    sums = [0.0, 0.0, 0.0, 0.0]
    count = 0
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and re.match(r"^[0-9.]+e[-+]\d+$", fields[0]):
            sums = [total + float(value) for total, value in zip(sums, fields[:4])]
            count += 1
    return sums, count


def updates_in_window(log):
    taken = {}
    for line in log.read_text().splitlines():
        match = WINDOW.match(line)
        if match:
            taken[match.group(1)] = int(match.group(3))
    if len(taken) != 2:
        return None
    return taken["closed"] - taken["open"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--quarter-limit", type=float, required=True)
    parser.add_argument("--annotated-min", type=float, required=True)
    parser.add_argument("--runs", nargs=3, required=True, help="LOAD:TEST:FIRST:LAST, the window in bench cycles")
    parser.add_argument("--limits", nargs="*", default=[], help="LOAD:MW, the most standard-cell power of a load")
    args = parser.parse_args()

    failures = []
    rows = {}
    for entry in args.runs:
        run, test, first, last = entry.split(":")
        folder = args.build / run
        needed = [folder / name for name in ("figures.txt", "power.rpt", "memories.rpt", "run.log")]
        missing = [str(path) for path in needed if not path.is_file()]
        if missing:
            print(f"FAIL: {run}: missing {' '.join(missing)}")
            return 1
        figures = read_figures(folder / "figures.txt")
        groups = group_power(folder / "power.rpt")
        memories, memory_count = instance_power(folder / "memories.rpt")
        if "Total" not in groups:
            failures.append(f"{run}: no total in {folder / 'power.rpt'}")
            continue
        if memory_count != 6 or int(figures["memories"]) != 6:
            failures.append(f"{run}: {memory_count} memories in the report, 6 expected")
        annotated = int(figures["annotated"]) / int(figures["pins"])
        if annotated < args.annotated_min:
            failures.append(f"{run}: activity on {annotated:.1%} of pins, at least {args.annotated_min:.0%} needed")
        cells = [total - memory for total, memory in zip(groups["Total"], memories)]
        rows[run] = {
            "test": test,
            "window": f"{first}-{last}",
            "updates": updates_in_window(folder / "run.log"),
            "annotated": annotated,
            "cells": cells,
            "memories": memories[3],
            "figures": figures,
        }

    if rows:
        print(f"{'load':10} {'test':10} {'cycles':>10} {'updates':>8} {'activity':>9} {'cells mW':>9} {'internal':>9} "
              f"{'switching':>9} {'leakage':>9} {'SRAM mW':>8}")
        for run, row in rows.items():
            internal, switching, leakage, total = (value * 1e3 for value in row["cells"])
            updates = "?" if row["updates"] is None else row["updates"]
            print(f"{run:10} {row['test']:10} {row['window']:>10} {updates:>8} {row['annotated']:>9.1%} {total:>9.3f} "
                  f"{internal:>9.3f} {switching:>9.3f} {leakage:>9.4f} {row['memories'] * 1e3:>8.3f}")
        first = next(iter(rows.values()))["figures"]
        print(f"netlists: {first['netlists']}")
        print(f"parasitics: {first['parasitics']}")

    if {"workload", "quarter", "idle"} <= rows.keys():
        full = rows["workload"]["cells"][3]
        for run, limit in (("idle", args.idle_limit), ("quarter", args.quarter_limit)):
            ratio = rows[run]["cells"][3] / full
            verdict = "PASS" if ratio <= limit else "FAIL"
            print(f"{verdict}: {run} / full load {ratio:.1%}, limit {limit:.0%}")
            if verdict == "FAIL":
                failures.append(f"{run} ratio")
    else:
        failures.append("a run has no figures")

    for entry in args.limits:
        run, limit = entry.split(":")
        if run not in rows:
            failures.append(f"{run}: no figures for its power limit")
            continue
        power = rows[run]["cells"][3] * 1e3
        verdict = "PASS" if power <= float(limit) else "FAIL"
        print(f"{verdict}: {run} {power:.3f} mW, limit {float(limit):.2f} mW")
        if verdict == "FAIL":
            failures.append(f"{run} power")

    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
