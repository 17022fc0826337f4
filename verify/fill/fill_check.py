#!/usr/bin/env python3
"""Slack and flat clock figures with sign-off's parasitics and with the fill, against the flat timing limits."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flat"))
from flat_check import read_figures, read_table  # noqa: E402

LEVELS = ("rot_tile", "flat")
KINDS = ("setup", "hold")
CLOCK_FIGURES = ("insertion", "skew", "tiles", "tile_clk")
CLOCK_NAMES = {
    "insertion": "latest insertion",
    "skew": "flat skew",
    "tiles": "neighbouring tiles, worst",
    "tile_clk": "tile clk pins, spread",
}


def worst_path(report):
    if not report.is_file():
        return "no report"
    text = report.read_text()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    return f"{start.group(1)} to {end.group(1)}" if start and end else "no path in the report"


def clock_figures(folder, figures):
    """Insertion, flat skew, the worst skew between neighbouring tiles and the spread of the tiles' clk pins."""
    crossings = read_table(folder / "crossings.tsv")
    pairs = {}
    for row in crossings:
        if row["skew_ns"] != "-":
            pair = (row["launch_tile"], row["input"].rsplit("/", 1)[0])
            pairs[pair] = max(pairs.get(pair, 0.0), abs(float(row["skew_ns"])))
    tiles = figures["tile_clk"]
    return {
        "insertion": float(figures["insertion_latest"]),
        "skew": float(figures["skew"]),
        "tiles": max(pairs.values()) if pairs else None,
        "tile_clk": max(tiles.values()) - min(tiles.values()) if len(tiles) == 4 else None,
    }


def print_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--loads", nargs="+", required=True, help="plain first, then the fill")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--tile-skew-limit", type=float, required=True)
    args = parser.parse_args()
    limits = {"insertion": args.insertion_limit, "skew": args.skew_limit, "tiles": args.tile_skew_limit,
              "tile_clk": args.tile_skew_limit}

    failures = []
    checked = 0
    slack_rows = []
    clock_rows = []
    for level in LEVELS:
        for mode in args.modes:
            for corner in args.corners:
                name = f"{level} {mode} {corner}"
                slack = {kind: [] for kind in KINDS}
                clock = {figure: [] for figure in CLOCK_FIGURES}
                for load in args.loads:
                    folder = args.build / load / level / mode / corner
                    try:
                        figures = read_figures(folder / "figures.txt")
                        values = {kind: (float(figures[f"{kind}_wns"]), float(figures[f"{kind}_tns"]))
                                  for kind in KINDS}
                        clocks = clock_figures(folder, figures) if level == "flat" else {}
                    except (OSError, KeyError, ValueError) as error:
                        failures.append(f"{name} ({load}): figures missing or unread in {folder} ({error})")
                        for kind in KINDS:
                            slack[kind].append("missing")
                        for figure in CLOCK_FIGURES:
                            clock[figure].append("missing")
                        checked += 1
                        continue

                    # Slack
                    for kind, (wns, tns) in values.items():
                        checked += 1
                        slack[kind].append(f"{wns:.3f}")
                        if wns < 0 or tns < 0:
                            failures.append(f"{name} ({load}): {kind} WNS {wns:.3f} ns, TNS {tns:.3f} ns, worst path "
                                            f"{worst_path(folder / f'{kind}.rpt')}")

                    # Clock figures of the flat runs
                    for figure, value in clocks.items():
                        checked += 1
                        if value is None:
                            clock[figure].append("missing")
                            failures.append(f"{name} ({load}): no {CLOCK_NAMES[figure]} in {folder}")
                            continue
                        clock[figure].append(f"{value:.3f}")
                        if value > limits[figure]:
                            latest = f", latest at {figures['insertion_latest_pin']}" if figure == "skew" else ""
                            failures.append(f"{name} ({load}): {CLOCK_NAMES[figure]} {value:.3f} ns over "
                                            f"{limits[figure]} ns{latest}")
                slack_rows.append([name] + slack["setup"] + slack["hold"])
                if level == "flat":
                    for figure in CLOCK_FIGURES:
                        clock_rows.append([f"{mode} {corner} {CLOCK_NAMES[figure]}"] + clock[figure]
                                          + [f"{limits[figure]}"])

    print("Worst slack (ns)")
    print_table(["level mode corner"] + [f"{kind} {load}" for kind in KINDS for load in args.loads], slack_rows)
    print()
    print("Flat clock (ns)")
    print_table(["mode corner figure"] + list(args.loads) + ["limit"], clock_rows)
    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"fill timing: {checked - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
