#!/usr/bin/env python3
"""Copy a hardened block's abstract with its obstructions opened round the signal pins.

The abstract covers each routing layer with one rectangle, the pins included, so that every wire to a pin shorts with
the obstruction. The copy leaves a lane from each pin to the block's edge, one spacing wider than the pin.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

SPACING = 0.21
DBU = 1000


def box(values: list[str]) -> kdb.Box:
    x1, y1, x2, y2 = (round(float(value) * DBU) for value in values)
    return kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", type=Path)
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    text = arguments.lef.read_text()

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    width, height = round(float(size.group(1)) * DBU), round(float(size.group(2)) * DBU)

    # Signal pin shapes by layer
    pins: dict[str, list[kdb.Box]] = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = pin.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                pins.setdefault(layer, []).append(box(words[1:5]))

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if obstruction is None:
        print(f"tile_lef.py: {arguments.lef} has no obstructions", file=sys.stderr)
        return 1

    lines = ["  OBS"]
    layer = None
    spacing = round(SPACING * DBU)
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
            continue
        if words[:1] != ["RECT"]:
            lines.append(line)
            continue
        cover = box(words[1:5])
        lanes = kdb.Region()
        for shape in pins.get(layer, []):
            lane = shape.enlarged(spacing, spacing)
            if shape.top >= height - spacing:
                lane = kdb.Box(lane.left, lane.bottom, lane.right, cover.top)
            elif shape.bottom <= spacing:
                lane = kdb.Box(lane.left, cover.bottom, lane.right, lane.top)
            elif shape.right >= width - spacing:
                lane = kdb.Box(lane.left, lane.bottom, cover.right, lane.top)
            elif shape.left <= spacing:
                lane = kdb.Box(cover.left, lane.bottom, lane.right, lane.top)
            lanes.insert(lane)
        rest = (kdb.Region(cover) - lanes).merged()
        for polygon in rest.each():
            for piece in polygon.decompose_trapezoids():
                part = piece.bbox()
                lines.append(
                    f"     RECT  {part.left / DBU:.3f} {part.bottom / DBU:.3f} {part.right / DBU:.3f} {part.top / DBU:.3f} ;"
                )
    lines.append("  END\n")

    result = text[: obstruction.start()] + "\n".join(lines) + text[obstruction.end() :]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(result)
    print(f"tile_lef.py: {arguments.out}, lanes for {sum(len(shapes) for shapes in pins.values())} pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
