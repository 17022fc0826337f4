#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts.

    def2gds.py --def FINAL.def --top NAME --lef TECH.lef --lef CELLS.lef
        --map LAYERS.map --gds CELLS.gds [--gds MACRO.gds ...] --out FINAL.gds
"""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def read_def(path: Path, lefs: list[Path], layer_map: Path) -> kdb.Layout:
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(layer_map.resolve())
    config.lef_files = [str(lef.resolve()) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.dbu = 0.001
    layout = kdb.Layout()
    layout.read(str(path), options)
    return layout


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--map", type=Path, required=True)
    parser.add_argument("--gds", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.map, *arguments.lef, *arguments.gds]:
        if not path.is_file():
            print(f"def2gds.py: {path} is missing", file=sys.stderr)
            return 1

    layout = read_def(arguments.def_file, arguments.lef, arguments.map)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"def2gds.py: no cell {arguments.top} in {arguments.def_file}", file=sys.stderr)
        return 1

    # The LEF views of the cells are emptied, and the cells' GDS then fills
    # them by name. Vias made from the DEF keep their shapes.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(str(gds))

    empty = sorted(
        name
        for name in placed
        if not name.startswith("VIA_") and layout.cell(name).is_empty()
    )
    if empty:
        print(f"def2gds.py: no layout for {' '.join(empty)}", file=sys.stderr)
        return 1

    # Only the tile's own tree is written, without the unused macros.
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    temporary = arguments.out.with_suffix(".tmp.gds")
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(str(temporary), options)
    temporary.replace(arguments.out)

    print(
        f"def2gds.py: {arguments.out} with {len(placed)} cell kinds, "
        f"{sum(1 for _ in result.each_cell())} cells in all"
    )
    return 0


if __name__ == "__main__":
    sys.exit(main())
