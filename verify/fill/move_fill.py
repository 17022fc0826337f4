#!/usr/bin/env python3
"""Copy a filled GDS with one fill shape of a layer moved, for the self-tests of the fill checks.

    move_fill.py IN.gds OUT.gds --top NAME --layer L --to-edge X   (the shape's left edge to x = X um)
    move_fill.py IN.gds OUT.gds --top NAME --layer L --by DX       (the shape moved by DX um)
"""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb

FILL_DATATYPE = 22


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", type=int, required=True, help="GDS layer number; the fill is its datatype 22")
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--to-edge", type=float)
    where.add_argument("--by", type=float)
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(str(arguments.source))
    top = layout.cell(arguments.top)
    index = layout.find_layer(arguments.layer, FILL_DATATYPE)
    if top is None or index is None or top.shapes(index).is_empty():
        print(f"move_fill.py: no fill on layer {arguments.layer} in {arguments.top}", file=sys.stderr)
        return 1

    shape = next(iter(top.shapes(index).each()))
    box = shape.bbox()
    if arguments.to_edge is not None:
        shift = round(arguments.to_edge / layout.dbu) - box.left
    else:
        shift = round(arguments.by / layout.dbu)
    shape.transform(kdb.Trans(kdb.Vector(shift, 0)))
    print(f"move_fill.py: {arguments.layer}/{FILL_DATATYPE} shape at {box} moved by {shift * layout.dbu:.3f} um")
    layout.write(str(arguments.target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
