#!/usr/bin/env python3
"""Stream the routed top to GDS, with the cells', memories' and hardened blocks' own layouts."""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def read_def(path: Path, lefs: list[Path], layer_map: Path) -> kdb.Layout:
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(layer_map.resolve())
    # The LEF files are named here with full paths, because a technology file would look for them beside the DEF
    # and drop the vias without an error when they are not there.
    config.lef_files = [str(lef.resolve()) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.dbu = 0.001
    layout = kdb.Layout()
    layout.read(str(path), options)
    return layout


def read_block(path: Path, kit_cells: set[str]) -> kdb.Layout:
    """A hardened block's GDS, ready to be read into the top.

    The kit's cells in it are emptied, so that the kit's GDS fills them once. Its own vias and other cells get the
    block's name in front, because the top's DEF makes cells of the same names with other shapes.
    """
    block = kdb.Layout()
    block.read(str(path))
    tops = [cell for cell in block.top_cells()]
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    name = tops[0].name
    for cell in block.each_cell():
        if cell.name in kit_cells:
            cell.clear()
        elif cell.cell_index() != tops[0].cell_index():
            cell.name = f"{name}_{cell.name}"
    return block


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--map", type=Path, required=True)
    parser.add_argument("--gds", type=Path, action="append", required=True, help="kit cells and memories")
    parser.add_argument("--block", type=Path, action="append", default=[], help="hardened block")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.map, *arguments.lef, *arguments.gds, *arguments.block]:
        if not path.is_file():
            print(f"merge_gds.py: {path} is missing", file=sys.stderr)
            return 1

    layout = read_def(arguments.def_file, arguments.lef, arguments.map)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds.py: no cell {arguments.top} in {arguments.def_file}", file=sys.stderr)
        return 1

    # Empty every LEF view, keep the vias made from the DEF
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    kit_cells: set[str] = set()
    for gds in arguments.gds:
        kit = kdb.Layout()
        kit.read(str(gds))
        kit_cells.update(cell.name for cell in kit.each_cell())

    # Blocks first, then the kit, which fills the emptied cells of both
    for path in arguments.block:
        block = read_block(path, kit_cells)
        scratch = arguments.out.with_suffix(f".{path.stem}.gds")
        block.write(str(scratch))
        layout.read(str(scratch))
        scratch.unlink()
    for gds in arguments.gds:
        layout.read(str(gds))

    empty = sorted(name for name in placed if not name.startswith("VIA_") and layout.cell(name).is_empty())
    if empty:
        print(f"merge_gds.py: no layout for {' '.join(empty)}", file=sys.stderr)
        return 1

    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    temporary = arguments.out.with_suffix(".tmp.gds")
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(str(temporary), options)
    temporary.replace(arguments.out)

    print(f"merge_gds.py: {arguments.out} with {len(placed)} cell kinds, {sum(1 for _ in result.each_cell())} cells in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
