#!/usr/bin/env python3
"""Activity of a window, from two SAIF files of one run closed at its start and at its end."""

import argparse
import re
import sys

DURATION = re.compile(r"\(DURATION\s+(\d+)\)")
NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")


def read_lines(path):
    with open(path, encoding="ascii") as handle:
        return handle.read().splitlines()


def duration_of(lines, path):
    for line in lines[:20]:
        match = DURATION.search(line)
        if match:
            return int(match.group(1))
    sys.exit(f"ERROR: {path} has no DURATION")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="SAIF closed at the start of the window")
    parser.add_argument("through", help="SAIF closed at the end of the window")
    parser.add_argument("out", help="SAIF of the window alone")
    args = parser.parse_args()

    before = read_lines(args.before)
    through = read_lines(args.through)
    start = duration_of(before, args.before)
    end = duration_of(through, args.through)
    if end <= start:
        sys.exit(f"ERROR: window from {start} to {end} is empty")

    # Both files come from one elaboration, so their lines pair up one to one.
    if len(before) != len(through):
        sys.exit(f"ERROR: {args.before} and {args.through} differ in structure")

    nets = 0
    toggles = 0
    out = []
    for number, (early, late) in enumerate(zip(before, through), start=1):
        late_match = NET.match(late)
        if not late_match:
            if DURATION.search(late):
                out.append(f"(DURATION {end - start})")
            elif late.strip() != early.strip() and not late.startswith("//"):
                sys.exit(f"ERROR: line {number} differs outside the nets: {late.strip()}")
            else:
                out.append(late)
            continue
        early_match = NET.match(early)
        if not early_match or early_match.group(2) != late_match.group(2):
            sys.exit(f"ERROR: line {number} names different nets")
        counts = [int(late_match.group(index)) - int(early_match.group(index)) for index in range(3, 9)]
        if min(counts) < 0:
            sys.exit(f"ERROR: line {number} counts backwards: {late_match.group(2)}")
        nets += 1
        toggles += counts[5]
        out.append("{}({} (T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}))".format(
            late_match.group(1), late_match.group(2), *counts))

    with open(args.out, "w", encoding="ascii") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"window {start} to {end} ps, {nets} nets, {toggles} toggles")


if __name__ == "__main__":
    main()
