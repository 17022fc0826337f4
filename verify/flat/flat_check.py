#!/usr/bin/env python3
"""Verdicts of the flat timing runs at the slow and fast corners."""

import argparse
import csv
import sys
from pathlib import Path

CORNERS = ("slow", "fast")


def read_figures(path):
    figures = {}
    tiles = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        if name == "tile_clk":
            tile, arrival = value.rsplit(" ", 1)
            tiles[tile.strip("{}")] = float(arrival)
        else:
            figures[name] = value
    figures["tile_clk"] = tiles
    return figures


def read_table(path):
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--tile-skew-limit", type=float, required=True)
    args = parser.parse_args()

    results = {}
    for corner in CORNERS:
        folder = args.build / corner
        for name in ("figures.txt", "crossings.tsv", "memory_feeds.tsv"):
            if not (folder / name).is_file():
                print(f"FAIL: {folder / name} is missing, so the {corner} corner did not run")
                return 1
        figures = read_figures(folder / "figures.txt")
        results[corner] = (figures, read_table(folder / "crossings.tsv"), read_table(folder / "memory_feeds.tsv"))

    checks = []

    def check(name, value, limit, passed):
        checks.append((name, value, limit, "PASS" if passed else "FAIL"))

    for corner in CORNERS:
        figures, crossings, feeds = results[corner]
        if int(figures["memories"]) != 6:
            check(f"{corner}: memory clock pins", figures["memories"], "6", False)

        # Slack
        for kind in ("setup", "hold"):
            wns = float(figures[f"{kind}_wns"])
            tns = float(figures[f"{kind}_tns"])
            check(f"{corner}: {kind} WNS / TNS (ns)", f"{wns:.3f} / {tns:.3f}", ">= 0", wns >= 0 and tns >= 0)

        # Insertion and skew over every flop and memory clock pin
        earliest = float(figures["insertion_earliest"])
        latest = float(figures["insertion_latest"])
        check(f"{corner}: clock insertion, earliest to latest (ns, {figures['sinks']} pins)",
              f"{earliest:.3f} to {latest:.3f}", f"<= {args.insertion_limit}", latest <= args.insertion_limit)
        skew = float(figures["skew"])
        check(f"{corner}: flat skew (ns)", f"{skew:.3f}", f"<= {args.skew_limit}", skew <= args.skew_limit)

        # Neighbouring tiles
        pairs = {}
        for row in crossings:
            if row["skew_ns"] == "-":
                continue
            capture = row["input"].rsplit("/", 1)[0]
            pair = (row["launch_tile"], capture)
            pairs[pair] = max(pairs.get(pair, 0.0), abs(float(row["skew_ns"])))
        if not pairs:
            check(f"{corner}: crossings between tiles", "none found", "some", False)
        for (launch, capture), worst in sorted(pairs.items()):
            check(f"{corner}: crossing skew {launch} to {capture} (ns)", f"{worst:.3f}",
                  f"<= {args.tile_skew_limit}", worst <= args.tile_skew_limit)
        tiles = figures["tile_clk"]
        spread = max(tiles.values()) - min(tiles.values())
        check(f"{corner}: tile clk pins, spread (ns)", f"{spread:.3f}", f"<= {args.tile_skew_limit}",
              spread <= args.tile_skew_limit)

        # Hold on every crossing bit and into the memories
        bits = {row["input"]: row["hold_ns"] for row in crossings}
        unchecked = [name for name, hold in bits.items() if hold == "none"]
        worst = min((float(hold) for hold in bits.values() if hold != "none"), default=None)
        check(f"{corner}: hold on {len(bits)} crossing bits, worst (ns)",
              "none" if worst is None else f"{worst:.3f}" + (f", {len(unchecked)} untimed" if unchecked else ""),
              ">= 0", worst is not None and worst >= 0 and not unchecked)
        worst = min((float(row["hold_ns"]) for row in feeds), default=None)
        check(f"{corner}: hold on {len(feeds)} memory inputs, worst (ns)",
              "none" if worst is None else f"{worst:.3f}", ">= 0", worst is not None and worst >= 0)

    width = max(len(name) for name, *_ in checks)
    for name, value, limit, verdict in checks:
        print(f"{verdict:4}  {name:{width}}  {value:>22}  {limit}")
    failed = sum(verdict == "FAIL" for *_, verdict in checks)
    print(f"flat timing: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
