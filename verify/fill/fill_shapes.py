#!/usr/bin/env python3
"""Metal fill of one level's own GDS top cell as boxes, for extraction as wires of a grounded net."""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


class Failure(Exception):
    pass


def read_layer_map(path):
    numbers = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] in LAYERS and words[1] == "FILL":
            numbers[words[0]] = (int(words[2]), int(words[3]))
    missing = [layer for layer in LAYERS if layer not in numbers]
    if missing:
        raise Failure(f"no FILL line for {', '.join(missing)} in {path}")
    return numbers


def read_layout(path, cell_name):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(cell_name)
    if cell is None:
        raise Failure(f"{path} has no cell {cell_name}")
    return layout, cell


def own_fill(layout, cell, number):
    """Fill drawn in the cell itself, never in the cells it places."""
    index = layout.find_layer(*number)
    return kdb.Region() if index is None else kdb.Region(cell.shapes(index))


def boxes_of(region, layer):
    boxes = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids():
            if not piece.is_box():
                raise Failure(f"{layer}: fill shape {piece} is not a rectangle")
            boxes.append(piece.bbox())
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--cell", required=True, help="the level's top cell")
    parser.add_argument("--layer-map", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--over-gds", type=Path, help="GDS of the level above, which places the cell")
    parser.add_argument("--over-layers", nargs="*", default=[], help="layers of the level above's fill to take over the cell")
    args = parser.parse_args()

    try:
        numbers = read_layer_map(args.layer_map)
        layout, cell = read_layout(args.gds, args.cell)
        regions = {layer: own_fill(layout, cell, numbers[layer]) for layer in LAYERS}
        counts = {layer: [regions[layer].count(), 0] for layer in LAYERS}

        # Fill of the level above over each placement, in the cell's own coordinates
        if args.over_layers:
            if args.over_gds is None:
                raise Failure("--over-layers needs --over-gds")
            above, _ = read_layout(args.over_gds, args.cell)
            top = above.top_cell()
            placed = [instance for instance in top.each_inst() if above.cell(instance.cell_index).name == args.cell]
            if not placed:
                raise Failure(f"{args.over_gds}: its top cell {top.name} places no {args.cell}")
            scale = above.dbu / layout.dbu
            for layer in args.over_layers:
                fill = own_fill(above, top, numbers[layer])
                over = kdb.Region()
                for instance in placed:
                    taken = (fill & kdb.Region(instance.bbox())).transformed(instance.trans.inverted())
                    over += taken.transformed(kdb.ICplxTrans(scale))
                over.merge()
                if over.is_empty():
                    raise Failure(f"{args.over_gds}: no {layer} fill over the {len(placed)} {args.cell} placements")
                counts[layer][1] = over.count()
                print(f"{layer}: {over.count()} shapes of {top.name}'s fill over {len(placed)} {args.cell} "
                      f"placements, {over.area() * layout.dbu ** 2:.0f} um2 merged")
                regions[layer] += over

        # One line a box, in database units
        total = 0
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with args.out.open("w") as handle:
            handle.write(f"units {round(1 / layout.dbu)}\n")
            for layer in LAYERS:
                boxes = boxes_of(regions[layer], layer)
                for box in boxes:
                    handle.write(f"{layer} {box.left} {box.bottom} {box.right} {box.top}\n")
                total += len(boxes)
                area = sum(box.area() for box in boxes) * layout.dbu ** 2
                print(f"{layer}: {len(boxes)} boxes, {area:.0f} um2 ({counts[layer][0]} own shapes, "
                      f"{counts[layer][1]} from above)")
        if total == 0:
            raise Failure(f"{args.gds}: no metal fill in {args.cell}")
        print(f"{args.cell}: {total} fill boxes written to {args.out}")
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
