#!/usr/bin/env python3
"""Open a lane from the block's edge to each signal pin in the obstructions of an abstract LEF.

The abstract writer covers each routing layer in use with one obstruction over the whole block, its own pins included,
and none of its options leaves the pins free: a wire to a pin would then short with the obstruction. This step of the
view build cuts, on the pin's layer, a lane from the edge to the pin that is MARGIN wider than the pin on each side
and reaches MARGIN past its inner end. MARGIN is the layer's spacing to a wide shape plus half its minimum wire width,
so a wire of minimum width can run anywhere along the pin. Everything else stays covered.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

DBU = 1000
OUTSIDE = 10 * DBU  # how far a lane runs past the outline


def box(values: list[str]) -> kdb.Box:
    x1, y1, x2, y2 = (round(float(value) * DBU) for value in values)
    return kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def lane(shape: kdb.Box, width: int, height: int, margin: int) -> kdb.Box:
    """The pin shape grown by the margin and stretched out past the nearest edge that it touches.

    The lane runs OUTSIDE past the edge, since the writer's obstructions reach past the outline by half a rail.
    """
    grown = shape.enlarged(margin, margin)
    if shape.top >= height:
        return kdb.Box(grown.left, grown.bottom, grown.right, height + OUTSIDE)
    if shape.bottom <= 0:
        return kdb.Box(grown.left, -OUTSIDE, grown.right, grown.top)
    if shape.right >= width:
        return kdb.Box(grown.left, grown.bottom, width + OUTSIDE, grown.top)
    if shape.left <= 0:
        return kdb.Box(-OUTSIDE, grown.bottom, grown.right, grown.top)
    raise ValueError(f"pin shape {shape} does not touch the block's edge")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", type=Path, help="abstract as written")
    parser.add_argument("out", type=Path, help="abstract with the lanes open")
    parser.add_argument("--margin", type=float, required=True, help="um beside and beyond each pin shape")
    arguments = parser.parse_args()
    text = arguments.lef.read_text()
    margin = round(arguments.margin * DBU)

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if size is None:
        print(f"abstract_lanes.py: {arguments.lef} has no SIZE", file=sys.stderr)
        return 1
    width, height = round(float(size.group(1)) * DBU), round(float(size.group(2)) * DBU)

    lanes: dict[str, kdb.Region] = {}
    count = 0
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
                try:
                    lanes.setdefault(layer, kdb.Region()).insert(lane(box(words[1:5]), width, height, margin))
                except ValueError as error:
                    print(f"abstract_lanes.py: pin {pin.group(1)}: {error}", file=sys.stderr)
                    return 1
                count += 1
            elif words[:1] in (["POLYGON"], ["VIA"], ["PATH"]):
                print(f"abstract_lanes.py: pin {pin.group(1)}: {words[0]} is not handled", file=sys.stderr)
                return 1
    if count == 0:
        print(f"abstract_lanes.py: {arguments.lef} has no signal pins", file=sys.stderr)
        return 1

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if obstruction is None:
        print(f"abstract_lanes.py: {arguments.lef} has no obstructions", file=sys.stderr)
        return 1

    # Each layer's obstruction, less the lanes on that layer
    order: list[str] = []
    covers: dict[str, kdb.Region] = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer not in covers:
                order.append(layer)
                covers[layer] = kdb.Region()
        elif words[:1] == ["RECT"] and layer:
            covers[layer].insert(box(words[1:5]))
        elif words:
            print(f"abstract_lanes.py: cannot read obstruction line '{line.strip()}'", file=sys.stderr)
            return 1

    lines = ["  OBS"]
    for layer in order:
        rest = (covers[layer] - lanes.get(layer, kdb.Region())).merged()
        lines.append(f"    LAYER {layer} ;")
        for polygon in rest.each():
            for piece in polygon.decompose_trapezoids():
                part = piece.bbox()
                lines.append(
                    f"      RECT {part.left / DBU:.3f} {part.bottom / DBU:.3f} {part.right / DBU:.3f} {part.top / DBU:.3f} ;"
                )
    lines.append("  END\n")

    result = text[: obstruction.start()] + "\n".join(lines) + text[obstruction.end() :]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(result)
    print(f"abstract_lanes.py: {arguments.out}, lanes for {count} pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
