#!/usr/bin/env python3
"""Fill shapes of a level's own top cell must stay back from the level's outline."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

FILL_DATATYPE = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
BASE = {"Activ": 1, "GatPoly": 5}
SHOWN = 3


def read_die_area(path: Path) -> tuple[float, float, float, float]:
    """DIEAREA of a DEF in um, read from the header only."""
    units = None
    text = ""
    with path.open() as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if text or re.match(r"\s*DIEAREA\b", line):
                text += line
                if ";" in line:
                    break
            if re.match(r"\s*(COMPONENTS|NETS)\b", line):
                break
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line before DIEAREA")
    if not text:
        raise ValueError(f"{path}: no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    # A polygonal DIEAREA is only accepted when its corners form a rectangle
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise ValueError(f"{path}: DIEAREA is not a rectangle: {text.strip()}")
    return xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units


def parse_outline(text: str) -> tuple[float, float, float, float]:
    values = [float(value) for value in text.split(",")]
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise ValueError(f"--outline wants x1,y1,x2,y2 in um with x1 < x2 and y1 < y2, not {text}")
    return values[0], values[1], values[2], values[3]


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", help="the level's cell; by default the file's only top cell")
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--def", dest="def_file", type=Path, help="DEF whose DIEAREA is the outline")
    where.add_argument("--outline", help="x1,y1,x2,y2 in um")
    parser.add_argument("--expect", default="", help="comma-separated layers that must hold fill, e.g. Metal1,Metal2")
    parser.add_argument("--metal-setback", type=float, default=0.42, help="Metal1 to Metal5, um (MFil.c)")
    parser.add_argument("--top-metal-setback", type=float, default=3.0,
                        help="TopMetal1 and TopMetal2, um (TM1Fil.c, TM2Fil.c)")
    parser.add_argument("--base-setback", type=float, default=1.1, help="Activ and GatPoly, um (AFil.c, GFil.d)")
    arguments = parser.parse_args()

    setbacks = {}
    for names, value in ((BASE, arguments.base_setback), (METALS, arguments.metal_setback),
                         (TOP_METALS, arguments.top_metal_setback)):
        for name, number in names.items():
            setbacks[name] = (number, value)

    expected = [name for name in arguments.expect.split(",") if name]
    unknown = [name for name in expected if name not in setbacks]
    if unknown:
        print(f"FAIL setback: --expect names unknown layers {','.join(unknown)}, "
              f"known are {','.join(setbacks)}")
        return 1

    try:
        if arguments.def_file:
            outline = read_die_area(arguments.def_file)
            source = str(arguments.def_file)
        else:
            outline = parse_outline(arguments.outline)
            source = "--outline"
    except (OSError, ValueError) as error:
        print(f"FAIL setback: no outline: {error}")
        return 1

    if not arguments.gds.is_file():
        print(f"FAIL setback: {arguments.gds} is missing")
        return 1
    layout = kdb.Layout()
    try:
        layout.read(str(arguments.gds))
    except RuntimeError as error:
        print(f"FAIL setback: cannot read {arguments.gds}: {error}")
        return 1
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            print(f"FAIL setback: no cell {arguments.top} in {arguments.gds}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL setback: {arguments.gds} has {len(tops)} top cells, name one with --top")
            return 1
        top = tops[0]

    dbu = layout.dbu
    left, bottom, right, upper = (round(value / dbu) for value in outline)
    print(f"setback: {top.name} in {arguments.gds}, outline "
          f"({outline[0]:g},{outline[1]:g};{outline[2]:g},{outline[3]:g}) from {source}")
    print(f"  {'layer':10s} {'gds':>7s} {'fill':>8s} {'nearest um':>11s} {'setback um':>11s}")

    failures = []
    total = 0
    for name, (number, setback) in setbacks.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        boxes = []
        if index is not None:
            boxes = [shape.bbox() for shape in top.shapes(index).each() if not shape.is_text()]
        total += len(boxes)
        limit = round(setback / dbu)
        nearest = None
        close = []
        outside = 0
        for box in boxes:
            distance = min(box.left - left, box.bottom - bottom, right - box.right, upper - box.top)
            nearest = distance if nearest is None else min(nearest, distance)
            if distance < limit:
                close.append((distance, box))
            if distance < 0:
                outside += 1
        shown = "-" if nearest is None else f"{nearest * dbu:.3f}"
        print(f"  {name:10s} {number:>4d}/{FILL_DATATYPE} {len(boxes):8d} {shown:>11s} {setback:11.3f}")

        if close:
            close.sort(key=lambda item: item[0])
            listed = " ".join(f"({box.left * dbu:.3f},{box.bottom * dbu:.3f};"
                              f"{box.right * dbu:.3f},{box.top * dbu:.3f})" for _, box in close[:SHOWN])
            beyond = f", {outside} of them outside the outline" if outside else ""
            failures.append(f"FAIL setback {name} {number}/{FILL_DATATYPE}: {len(close)} shapes closer than "
                            f"{setback:.3f} um to the outline{beyond}: {listed}")
        if name in expected and not boxes:
            failures.append(f"FAIL setback {name} {number}/{FILL_DATATYPE}: no fill shape in {top.name}, "
                            f"but fill is expected")

    # Fill placed through sub-cells is not this level's own and is left to its own check
    for name, (number, _) in setbacks.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            continue
        below = sum(1 for child in top.each_child_cell()
                    if not layout.cell(child).bbox(index).empty())
        if below:
            print(f"  note: {name} fill also lies in {below} sub-cells of {top.name}, not checked here")

    for line in failures:
        print(line)
    if failures:
        return 1
    if total == 0:
        print(f"PASS setback: no fill shape in {top.name} on any filler layer, and none expected")
    else:
        print(f"PASS setback: {total} fill shapes in {top.name} keep their setbacks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
