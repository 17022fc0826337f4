#!/usr/bin/env python3
"""Port slacks under two forms of the same constraints, which must agree within a tolerance."""

import argparse
import csv
import sys


def read_slacks(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"ERROR: cannot read {path}: {error.strerror}")
    if not rows or set(rows[0]) != {"port", "check", "slack_ns"}:
        raise SystemExit(f"ERROR: {path} holds no port slacks")
    return {(row["port"], row["check"]): row["slack_ns"] for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("numbers")
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    reference = read_slacks(args.reference)
    numbers = read_slacks(args.numbers)
    if set(reference) != set(numbers):
        print(f"FAIL: {args.reference} and {args.numbers} list different ports")
        return 1

    failed = []
    timed = 0
    largest = (0.0, None)
    for key in sorted(reference):
        first, second = reference[key], numbers[key]
        if first == "-" or second == "-":
            if first != second:
                failed.append(f"{key[0]} {key[1]}: {first} against {second}")
            continue
        timed += 1
        difference = abs(float(first) - float(second))
        if difference > largest[0]:
            largest = (difference, key)
        if difference > args.tolerance:
            failed.append(f"{key[0]} {key[1]}: {first} against {second} ns")

    for line in failed:
        print(f"differs: {line}")
    where = f" ({largest[1][0]} {largest[1][1]})" if largest[1] else ""
    verdict = "FAIL" if failed or not timed else "PASS"
    print(f"{verdict}: {timed} port checks compared, largest difference {largest[0]:.4f} ns{where}, "
          f"tolerance {args.tolerance:.4f} ns, {len(reference) - timed} without a path in either")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
