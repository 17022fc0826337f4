#!/usr/bin/env python3
"""Placed cells of a final layout by kind, from its DEF and the synthesis netlist it started from.

Logic is every cell that synthesis wrote, under its own name, whatever size repair gave it later. The other kinds are
told apart by the names that the flow's steps give the cells they add, and fill and decap cells are counted apart, as
they are not placed cells.
"""

import argparse
import re
import sys
from collections import Counter

# Name patterns of cells added after synthesis, by kind, tried in order
KINDS = [
    ("spare", r"^spare_\d+_"),
    ("scan", r"^scan_"),
    ("clock tree", r"^(clkbuf|clkload|clock_|cts_)"),
    ("hold", r"^(hold\d|gate_hold_\d|reset_synchronizer_delay$)"),
    ("repair", r"^(rebuffer|fanout|load_slew|input\d|output\d|split|max_cap|max_length|wire\d|remap|gate_clone|clone)"),
    ("antenna", r"^(antenna|ANTENNA)"),
    ("tap", r"^(TAP|tap_)"),
]
FILL = re.compile(r"^sg13g2_(fill|decap)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
ANTENNA_CELL = "sg13g2_antennanp"


def components(path: str) -> list[tuple[str, str]]:
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    found = [(m.group(1).replace("\\", ""), m.group(2)) for m in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M)]
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    if len(found) != declared:
        raise ValueError(f"{path}: read {len(found)} components of {declared}")
    return found


def synthesized(path: str) -> set[str]:
    """Instance names of a netlist: each 'MASTER NAME (' line."""
    text = open(path).read()
    return {m.group(2).lstrip("\\") for m in re.finditer(r"^\s*([\w$]+)\s+(\S+)\s*\(", text, re.M)
            if m.group(1) not in ("module", "input", "output", "wire", "assign")}


def classify(name: str, master: str, logic: set[str], macros: set[str]) -> str:
    if FILL.match(master):
        return "fill"
    if master in macros:
        return "macro"
    if name in logic:
        return "logic"
    if master == ANTENNA_CELL:
        return "antenna"
    for kind, pattern in KINDS:
        if re.match(pattern, name):
            return kind
    if TIE.match(master):
        return "tie"
    return "other"


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesis netlist")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro or hardened block")
    parser.add_argument("--name", default="", help="label for the output")
    arguments = parser.parse_args()
    try:
        cells = components(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"cell_kinds.py: {error}", file=sys.stderr)
        return 1
    logic = synthesized(arguments.netlist)
    if not logic:
        print(f"cell_kinds.py: no instances in {arguments.netlist}", file=sys.stderr)
        return 1
    counts = Counter(classify(name, master, logic, set(arguments.macro)) for name, master in cells)
    others = sorted({name for name, master in cells if classify(name, master, logic, set(arguments.macro)) == "other"})
    placed = sum(count for kind, count in counts.items() if kind not in ("fill", "macro"))
    print(f"{arguments.name or arguments.def_file}: {placed} placed cells")
    print(f"{arguments.name or arguments.def_file}: {placed - counts.get('spare', 0)} placed cells other than spares")
    for kind in ["logic", "spare", "scan", "clock tree", "hold", "repair", "tie", "antenna", "tap", "other", "macro", "fill"]:
        print(f"  {kind:11s} {counts.get(kind, 0):7d}")
    if others:
        print(f"  other cells, first of {len(others)}: {' '.join(others[:8])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
