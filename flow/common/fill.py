#!/usr/bin/env python3
"""Add Activ, GatPoly and metal fill to a level's routed GDS, in its top cell.

    fill.py --gds ROUTED.gds --def FINAL.def --top NAME --lef TECH.lef --lef CELLS.lef [--lef MACRO.lef ...]
        --map LAYERS.map --settings FILL.toml --out FILLED.gds [--abstract VIEW.lef] [--base-from RELEASE.gds]
        [--report REPORT.txt]
"""

import argparse
import re
import sys
import time
import tomllib
from pathlib import Path

import klayout.db as kdb

FILL_DATATYPE = 22
DEVICE_LAYERS = ("Activ", "GatPoly")


def log(message: str) -> None:
    print(f"fill.py: {message}", flush=True)


def def_nets(path: Path) -> tuple[set[str], set[str]]:
    """Names of the special nets and of the clock nets in a DEF."""
    special: set[str] = set()
    clock: set[str] = set()
    section = None
    current = None
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS") and len(words) >= 2 and words[1].isdigit():
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-" and len(words) > 1:
                current = words[1]
                if section == "SPECIALNETS":
                    special.add(current)
            if section == "NETS" and "USE" in words:
                use = words[words.index("USE") + 1]
                if use == "CLOCK" and current is not None:
                    clock.add(current)
    if not special:
        raise ValueError(f"{path}: no special nets found")
    return special, clock


def def_die(path: Path) -> kdb.Box:
    """The DIEAREA of a DEF, in database units of 1 nm."""
    units = None
    with path.open() as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4:
                    raise ValueError(f"{path}: cannot read DIEAREA")
                scale = 1000 // units
                return kdb.Box(numbers[0] * scale, numbers[1] * scale, numbers[2] * scale, numbers[3] * scale)
    raise ValueError(f"{path}: no DIEAREA")


def abstract_obstructions(path: Path, dbu: float) -> dict[str, kdb.Region]:
    """The OBS rectangles of a block's abstract, by layer. Its lanes are the gaps."""
    regions: dict[str, kdb.Region] = {}
    layer = None
    inside = False
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["END"]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
                regions.setdefault(layer, kdb.Region())
            elif inside and words[:1] == ["RECT"] and layer is not None:
                x1, y1, x2, y2 = (round(float(value) / dbu) for value in words[1:5])
                regions[layer].insert(kdb.Box(x1, y1, x2, y2))
    if not regions:
        raise ValueError(f"{path}: no OBS in the abstract")
    for region in regions.values():
        region.merge()
    return regions


def routed_nets(def_file: Path, lefs: list[Path], layer_map: Path) -> kdb.Layout:
    """The DEF's routing with each shape's net as a property."""
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(layer_map.resolve())
    config.lef_files = [str(lef.resolve()) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.dbu = 0.001
    layout = kdb.Layout()
    layout.read(str(def_file), options)
    return layout


def net_shapes(layout: kdb.Layout, top: kdb.Cell, layer: int, names: set[str]) -> kdb.Region:
    """The top cell's own shapes on one layer whose net is in names."""
    region = kdb.Region()
    key = "net"
    for shape in top.shapes(layer).each():
        net = shape.property(key)
        if net is not None and str(net) in names:
            region.insert(shape.polygon)
    region.merge()
    return region


def pattern_fill(region: kdb.Region, patterns: list[dict], layout: kdb.Layout, dbu: float) -> dict[str, kdb.Region]:
    """Fill a region with boxes of each pattern in turn, the later ones in what the earlier left.

    A pattern holds the box (width, height), the pitch (x, y), and may add a second box on another layer at an
    offset within the same step. Returns the boxes by layer name.
    """
    result: dict[str, kdb.Region] = {}
    remaining = region.dup()
    for pattern in patterns:
        if remaining.is_empty():
            break
        if pattern.get("conform"):
            pieces = conform_fill(remaining, pattern, dbu)
            result.setdefault(pattern["layer"], kdb.Region()).insert(pieces)
            remaining = remaining - pieces.sized(round(pattern["gap"] / dbu))
            continue
        width, height = (round(value / dbu) for value in pattern["box"])
        pitch_x, pitch_y = (round(value / dbu) for value in pattern["pitch"])
        scratch = layout.create_cell(f"FILL_SCRATCH_{len(result)}_{time.monotonic_ns()}")
        shapes = {pattern["layer"]: kdb.Box(0, 0, width, height)}
        footprint = kdb.Box(0, 0, width, height)
        if "beside" in pattern:
            beside = pattern["beside"]
            bx, by = (round(value / dbu) for value in beside["offset"])
            bw, bh = (round(value / dbu) for value in beside["box"])
            shapes[beside["layer"]] = kdb.Box(bx, by, bx + bw, by + bh)
            footprint = footprint + shapes[beside["layer"]]
        marker = layout.layer(255, 255)
        pattern_cell = layout.create_cell(f"FILL_PATTERN_{time.monotonic_ns()}")
        pattern_cell.shapes(marker).insert(footprint)
        if pattern.get("origin") == "polygon":
            # Each open rectangle gets a pattern of its own, started at its lower left corner, so that a strip
            # between two straps takes a column of fill however the straps fall on the pitch. The margins join
            # the strips into one polygon, so it is cut into rectangles first.
            for polygon in remaining.decompose_trapezoids_to_region().each():
                extent = polygon.bbox()
                if extent.width() < footprint.width() or extent.height() < footprint.height():
                    continue
                scratch.fill_region(kdb.Region(polygon), pattern_cell.cell_index(), footprint,
                                    kdb.Vector(pitch_x, 0), kdb.Vector(0, pitch_y), extent.p1, None,
                                    kdb.Vector(0, 0), None)
        else:
            scratch.fill_region(remaining, pattern_cell.cell_index(), footprint, kdb.Vector(pitch_x, 0),
                                kdb.Vector(0, pitch_y), None, kdb.Region(), kdb.Vector(0, 0), None)
        origins = [trans.disp for instance in scratch.each_inst() for trans in instance.cell_inst.each_trans()]
        for name, box in shapes.items():
            boxes = result.setdefault(name, kdb.Region())
            for origin in origins:
                boxes.insert(box.moved(origin))
        used = kdb.Region([footprint.moved(origin) for origin in origins])
        spacing = round(pattern.get("space", 0.0) / dbu)
        remaining = remaining - used.sized(spacing)
        scratch.delete()
        pattern_cell.delete()
        layout.delete_layer(marker)
    return result


def conform_fill(region: kdb.Region, pattern: dict, dbu: float) -> kdb.Region:
    """Fill that follows the open area: all of it at least min_width wide, cut by a grid into pieces of at most
    max_size with gap between them."""
    half = round(pattern["min_width"] / 2 / dbu)
    size = round(pattern["max_size"] / dbu)
    gap = round(pattern["gap"] / dbu)
    body = region.sized(-half).sized(half)
    if body.is_empty():
        return body
    extent = body.bbox()
    cuts = kdb.Region()
    x = extent.left + size
    while x < extent.right:
        cuts.insert(kdb.Box(x, extent.bottom, x + gap, extent.top))
        x += size + gap
    y = extent.bottom + size
    while y < extent.top:
        cuts.insert(kdb.Box(extent.left, y, extent.right, y + gap))
        y += size + gap
    pieces = (body - cuts).sized(-half).sized(half)
    least = round(pattern["min_area"] / dbu / dbu)
    return pieces.with_area(least, None, False)


def clean(region: kdb.Region, layer: dict, dbu: float) -> tuple[kdb.Region, int]:
    """Drop the fill shapes that break the kit's fill width and space rules, or are wider than allowed."""
    before = region.count()
    widest = round(layer["max_width"] / dbu)
    region = region - region.with_bbox_max(widest + 1, None)
    width = region.width_check(round(layer["min_width"] / dbu), False, kdb.Metrics.Euclidian)
    region = region - region.interacting(width.edges())
    space = region.space_check(round(layer["min_space"] / dbu), False, kdb.Metrics.Euclidian)
    region = region - region.interacting(space.edges())
    return region, before - region.count()


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--map", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--abstract", type=Path, help="the level's own abstract, whose OBS gaps are the lanes")
    parser.add_argument("--base-from", type=Path, help="take Activ and GatPoly fill from this filled GDS")
    parser.add_argument("--block-def", action="append", default=[],
                        help="NAME=DEF of a hardened block, whose clock wires the fill above it keeps clear of")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    for path in [arguments.gds, arguments.def_file, arguments.map, arguments.settings, *arguments.lef,
                 *([arguments.abstract] if arguments.abstract else []),
                 *([arguments.base_from] if arguments.base_from else [])]:
        if not path.is_file():
            print(f"fill.py: {path} is missing", file=sys.stderr)
            return 1
    settings = tomllib.loads(arguments.settings.read_text())
    started = time.monotonic()

    layout = kdb.Layout()
    layout.read(str(arguments.gds))
    top = layout.cell(arguments.top)
    if top is None:
        print(f"fill.py: no cell {arguments.top} in {arguments.gds}", file=sys.stderr)
        return 1
    dbu = layout.dbu
    die = def_die(arguments.def_file)
    special_names, clock_names = def_nets(arguments.def_file)
    log(f"{len(special_names)} supply nets, {len(clock_names)} clock nets")

    layers = settings["layers"]
    spacing = settings["spacing"]
    setback = settings["setback"]

    # Instances and macros
    macro_names = set(settings.get("macros", []))
    cell_boxes = kdb.Region()
    macro_boxes = kdb.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or name.startswith(f"{arguments.top}_VIA"):
            continue
        box = instance.bbox()
        cell_boxes.insert(box)
        if any(re.fullmatch(pattern, name) for pattern in macro_names):
            macro_boxes.insert(box)
    cell_boxes.merge()
    macro_boxes.merge()
    log(f"{cell_boxes.count()} merged cell areas, {macro_boxes.count()} macros")

    # Nets of the routing, by layer
    routing = routed_nets(arguments.def_file, arguments.lef, arguments.map)
    routing_top = routing.cell(arguments.top)
    if routing_top is None:
        print(f"fill.py: no cell {arguments.top} in {arguments.def_file}", file=sys.stderr)
        return 1

    # Clock wires by layer, the blocks' own included, for the keep-out on the layers above and below
    metal_order = [layer["gds"] for name, layer in layers.items() if name not in DEVICE_LAYERS]
    clocks: dict[int, kdb.Region] = {}
    for number in metal_order:
        index = routing.find_layer(number, 0)
        clocks[number] = net_shapes(routing, routing_top, index, clock_names) if index is not None else kdb.Region()
    for entry in arguments.block_def:
        block_name, _, block_path = entry.partition("=")
        block_def = Path(block_path)
        if not block_def.is_file():
            print(f"fill.py: {block_def} is missing", file=sys.stderr)
            return 1
        _, block_clock_names = def_nets(block_def)
        block_routing = routed_nets(block_def, arguments.lef, arguments.map)
        block_top = block_routing.cell(block_name)
        if block_top is None:
            print(f"fill.py: no cell {block_name} in {block_def}", file=sys.stderr)
            return 1
        placements = [trans for instance in top.each_inst() if instance.cell.name == block_name
                      for trans in instance.cell_inst.each_trans()]
        if not placements:
            print(f"fill.py: no instance of {block_name} in {arguments.top}", file=sys.stderr)
            return 1
        for number in metal_order:
            index = block_routing.find_layer(number, 0)
            if index is None:
                continue
            wires = net_shapes(block_routing, block_top, index, block_clock_names)
            for trans in placements:
                clocks[number] += wires.transformed(trans)
        log(f"{block_name}: clock wires of {len(block_clock_names)} nets at {len(placements)} places")

    obstructions = abstract_obstructions(arguments.abstract, dbu) if arguments.abstract else None
    filled: dict[str, kdb.Region] = {}
    report: list[str] = []
    die_area = die.area() * dbu * dbu

    # Activ and GatPoly where no cell is placed
    device = settings.get("device")
    base_layout = None
    if arguments.base_from:
        base_layout = kdb.Layout()
        base_layout.read(str(arguments.base_from))
        base_top = base_layout.cell(arguments.top)
        if base_top is None:
            print(f"fill.py: no cell {arguments.top} in {arguments.base_from}", file=sys.stderr)
            return 1
        for name in DEVICE_LAYERS:
            number = layers[name]["gds"]
            index = base_layout.find_layer(number, FILL_DATATYPE)
            region = kdb.Region(base_top.shapes(index)) if index is not None else kdb.Region()
            filled[name] = region
        log("Activ and GatPoly fill taken from " + str(arguments.base_from))
    elif device is not None:
        allowed = kdb.Region(die.enlarged(-round(setback["device"] / dbu)))
        allowed -= cell_boxes.sized(round(spacing["cell"] / dbu))
        boxes = pattern_fill(allowed, device["patterns"], layout, dbu)
        filled.update(boxes)

    # Metal beside the wiring
    for name, layer in layers.items():
        if name in DEVICE_LAYERS or not layer.get("fill", True):
            continue
        t0 = time.monotonic()
        number = layer["gds"]
        edge = setback["top_metal"] if layer.get("top_metal") else setback["metal"]
        allowed = kdb.Region(die.enlarged(-round(edge / dbu)))
        if obstructions is not None:
            if name not in obstructions:
                allowed = kdb.Region()
            else:
                # A wire of the level above may run at the lane's edge, which is the obstruction's edge.
                allowed &= obstructions[name].sized(-round(edge / dbu))
        if not layer.get("over_macros", False):
            allowed -= macro_boxes.sized(round(spacing["signal"] / dbu))

        drawn = kdb.Region()
        for datatype in (0, 2):
            index = layout.find_layer(number, datatype)
            if index is not None:
                drawn += kdb.Region(top.begin_shapes_rec(index))
        drawn.merge()
        index = routing.find_layer(number, 0)
        supply = net_shapes(routing, routing_top, index, special_names) if index is not None else kdb.Region()
        clock = clocks.get(number, kdb.Region())
        if layer.get("top_metal"):
            keepout = drawn.sized(round(spacing["top_metal"] / dbu))
        else:
            keepout = (drawn - supply).sized(round(layer.get("signal", spacing["signal"]) / dbu))
            keepout += supply.sized(round(spacing["supply"] / dbu))
            keepout += clock.sized(round(spacing["clock"] / dbu))
        # No fill over or under a clock wire on any other layer, where it would add the most to the clock's
        # capacitance. The thick top metals keep further off.
        shadow = spacing["top_metal_clock_shadow"] if layer.get("top_metal") else spacing["clock_shadow"]
        for other in metal_order:
            if other != number:
                keepout += clocks[other].sized(round(shadow / dbu))
        allowed -= keepout
        log(f"{name}: {100 * allowed.area() * dbu * dbu / die_area:.1f}% of the outline open to fill")
        boxes = pattern_fill(allowed, [dict(pattern, layer=name) for pattern in layer["patterns"]], layout, dbu)
        filled[name] = boxes.get(name, kdb.Region())
        log(f"{name}: {filled[name].count()} boxes in {time.monotonic() - t0:.0f} s")

    # Width and space among the fill shapes
    if not arguments.base_from:
        for name in list(filled):
            filled[name], dropped = clean(filled[name], layers[name], dbu)
            if dropped:
                log(f"{name}: {dropped} fill shapes dropped for width or space")
    else:
        for name in [name for name in filled if name not in DEVICE_LAYERS]:
            filled[name], dropped = clean(filled[name], layers[name], dbu)
            if dropped:
                log(f"{name}: {dropped} fill shapes dropped for width or space")

    # Write the boxes into the top cell
    for name, region in filled.items():
        number = layers[name]["gds"]
        index = layout.layer(number, FILL_DATATYPE)
        top.shapes(index).insert(region)
        area = region.area() * dbu * dbu
        line = f"{name:<10} {region.count():>9} boxes {100 * area / die_area:6.2f}% of the outline"
        report.append(line)
        log(line)

    for cell in list(layout.each_cell()):
        if cell.name.startswith("FILL_"):
            cell.delete()
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    temporary = arguments.out.with_suffix(".tmp.gds")
    # No time stamp in the library header, so that the same fill gives the same digest
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(temporary), options)
    temporary.replace(arguments.out)
    log(f"{arguments.out} written in {time.monotonic() - started:.0f} s")
    if arguments.report:
        arguments.report.write_text("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
