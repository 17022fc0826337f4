#!/usr/bin/env python3
"""Layer densities of one level's GDS as the kit's density deck forms them, split by what gives them."""

import argparse
import json
import math
import os
import re
import sys
import time
from pathlib import Path

import klayout.db as db

LAYERS = {
    "Activ": "activ",
    "GatPoly": "poly",
    "Metal1": "metal1",
    "Metal2": "metal2",
    "Metal3": "metal3",
    "Metal4": "metal4",
    "Metal5": "metal5",
    "TopMetal1": "topmetal1",
    "TopMetal2": "topmetal2",
}

# rule keys of the deck's JSON: global minimum and maximum, window size, window minimum and maximum
RULES = {
    "Activ": ("AFil_g", "AFil_g1", "AFil_g_w", "AFil_g2", "AFil_g3"),
    "GatPoly": ("GFil_g", None, None, None, None),
    "Metal1": ("M1_j", "M1_k", "MFil_h_w", "MFil_h", "MFil_k"),
    "Metal2": ("Mn_j", "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"),
    "Metal3": ("Mn_j", "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"),
    "Metal4": ("Mn_j", "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"),
    "Metal5": ("Mn_j", "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"),
    "TopMetal1": ("TM1_c", "TM1_d", None, None, None),
    "TopMetal2": ("TM2_c", "TM2_d", None, None, None),
}

CELL_PARTS = ["logic", "spare", "filler", "sram", "tile"]
PARTS = CELL_PARTS + ["wires", "straps", "fill"]
TITLES = {
    "logic": "logic",
    "spare": "spare",
    "filler": "filler",
    "sram": "SRAM",
    "tile": "tiles",
    "wires": "wires",
    "straps": "straps",
    "fill": "fill",
    "other": "other",
}
NAME_PROPERTY = 1


class Failure(Exception):
    pass


# Kit files

def read_deck(path):
    """Layer sources and density derivations of the density deck."""
    if not path.is_file():
        raise Failure(f"density deck {path} not found")
    text = path.read_text()
    sources = {name: (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", text, re.M)}
    layers = {}
    for name, prefix in LAYERS.items():
        match = re.search(rf"^{prefix} = (\w+)((?:\.(?:join|not)\(\w+\))*)$", text, re.M)
        if not match:
            raise Failure(f"{path}: no derivation of '{prefix}' for {name}")
        steps = [("join", match.group(1))] + re.findall(r"\.(join|not)\((\w+)\)", match.group(2))
        unknown = [var for _, var in steps if var not in sources]
        if unknown:
            raise Failure(f"{path}: derivation of '{prefix}' reads {unknown}, which no get_polygons line defines")
        drawing = steps[0][1]
        if not drawing.endswith("_drw") or steps[0][0] != "join":
            raise Failure(f"{path}: derivation of '{prefix}' does not start from a drawing layer")
        fill = [sources[var] for op, var in steps if op == "join" and var.endswith("_filler")]
        mask = [sources[var] for op, var in steps[1:] if op == "join" and not var.endswith("_filler")]
        slit = [sources[var] for op, var in steps if op == "not"]
        if len(fill) != 1:
            raise Failure(f"{path}: derivation of '{prefix}' joins {len(fill)} filler layers, expected one")
        layers[name] = {"drawing": sources[drawing], "fill": fill[0], "mask": mask, "slit": slit}
    for name in ("prboundary_drw", "edgeseal_bound"):
        if name not in sources:
            raise Failure(f"{path}: no get_polygons line for {name}")
    return layers, sources["prboundary_drw"], sources["edgeseal_bound"]


def read_rules(deck):
    """Rule values as the deck merges them: the kit's tech JSON over the deck's default JSON."""
    default = deck.parent / "sg13g2_tech_default.json"
    tech = deck.parent / "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
    rules = {}
    for path in (default, tech):
        if not path.is_file():
            raise Failure(f"rule values {path} not found")
        rules.update(json.loads(path.read_text()).get("drc_rules", {}))
    for keys in RULES.values():
        for key in keys:
            if key and key not in rules:
                raise Failure(f"rule {key} is in neither {default} nor {tech}")
    return rules


def read_layer_table(path):
    """Layer/datatype pairs the kit's layer properties list."""
    if not path.is_file():
        raise Failure(f"kit layer properties {path} not found")
    pairs = {(int(a), int(b)) for a, b in re.findall(r"<source>(\d+)/(\d+)", path.read_text())}
    if not pairs:
        raise Failure(f"{path}: no layer sources found")
    return pairs


def read_layer_map(path):
    """DEF layer names to the GDS layer of their special wiring (SPNET), from the kit's layer map."""
    if not path.is_file():
        raise Failure(f"kit layer map {path} not found")
    names = {}
    special = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "NAME":
            continue
        if len(fields) != 4:
            raise Failure(f"{path}: cannot read line '{line.strip()}'")
        names.setdefault(fields[0], (int(fields[2]), int(fields[3])))
        if "SPNET" in fields[1].split(","):
            special[fields[0]] = (int(fields[2]), int(fields[3]))
    return names, special


# DEF

def statements(lines, start):
    """Statements of a DEF section from line index start, each a token list without its ';'."""
    tokens = []
    for number in range(start, len(lines)):
        line = lines[number]
        if line.lstrip().startswith("END "):
            if tokens:
                raise Failure(f"DEF line {number + 1}: statement not closed before '{line.strip()}'")
            return
        for token in line.split():
            if token == ";":
                yield number + 1, tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield number + 1, tokens
                tokens = []
            else:
                tokens.append(token)
    raise Failure("DEF section without END")


def point(tokens, at, previous, where):
    """A DEF point '( x y [ext] )' at tokens[at], '*' taking the previous value; returns point and next index."""
    if tokens[at] != "(":
        raise Failure(f"{where}: expected '(' but found '{tokens[at]}'")
    close = tokens.index(")", at)
    values = tokens[at + 1:close]
    if len(values) not in (2, 3):
        raise Failure(f"{where}: cannot read point {' '.join(tokens[at:close + 1])}")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}


def read_def(path):
    """Design name, units, placed components and the special nets' wires, shapes and via placements."""
    if not path.is_file():
        raise Failure(f"DEF {path} not found")
    lines = path.read_text().splitlines()
    design = units = None
    sections = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "DESIGN" and len(fields) >= 2:
            design = fields[1]
        elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(fields[3])
        elif fields[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and len(fields) >= 2 and fields[1].isdigit():
            sections[fields[0]] = (number + 1, int(fields[1]))
    if design is None or units is None:
        raise Failure(f"{path}: no DESIGN or UNITS line")
    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in sections:
            raise Failure(f"{path}: no {name} section")

    via_layers = {}
    if "VIAS" in sections:
        for number, tokens in statements(lines, sections["VIAS"][0]):
            if len(tokens) < 2 or tokens[0] != "-":
                raise Failure(f"{path}:{number}: cannot read via '{' '.join(tokens[:6])}'")
            found = set()
            for at, token in enumerate(tokens):
                if token == "LAYERS":
                    found.update(tokens[at + 1:at + 4])
                elif token in ("RECT", "POLYGON"):
                    found.add(tokens[at + 1])
            via_layers[tokens[1]] = found

    components = {}
    unplaced = 0
    for number, tokens in statements(lines, sections["COMPONENTS"][0]):
        if len(tokens) < 3 or tokens[0] != "-":
            raise Failure(f"{path}:{number}: cannot read component '{' '.join(tokens[:6])}'")
        name, master = tokens[1].replace("\\", ""), tokens[2]
        placed = any(t in ("PLACED", "FIXED", "COVER") for t in tokens[3:])
        if not placed:
            unplaced += 1
            continue
        components[name] = master
    if len(components) + unplaced != sections["COMPONENTS"][1]:
        raise Failure(f"{path}: read {len(components) + unplaced} components of {sections['COMPONENTS'][1]}")

    special = {"names": [], "wires": {}, "shapes": {}, "vias": []}
    count = 0
    for number, tokens in statements(lines, sections["SPECIALNETS"][0]):
        where = f"{path}:{number}"
        if len(tokens) < 2 or tokens[0] != "-":
            raise Failure(f"{where}: cannot read special net '{' '.join(tokens[:6])}'")
        count += 1
        special["names"].append(tokens[1].replace("\\", ""))
        read_special_net(tokens, where, via_layers, special)
    if count != sections["SPECIALNETS"][1]:
        raise Failure(f"{path}: read {count} special nets of {sections['SPECIALNETS'][1]}")
    return {"design": design, "units": units, "components": components, "unplaced": unplaced,
            "special": special}


def read_special_net(tokens, where, via_layers, special):
    at = 2
    while at < len(tokens) and tokens[at] != "+":
        at += 1
    while at < len(tokens):
        if tokens[at] != "+" or at + 1 >= len(tokens):
            raise Failure(f"{where}: expected '+' but found '{tokens[at]}'")
        keyword = tokens[at + 1]
        at += 2
        if keyword in ROUTE_STATUS:
            if keyword == "SHIELD":
                at += 1
            at = read_routing(tokens, at, where, via_layers, special)
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens[at]
            at += 1
            if tokens[at:at + 2] == ["+", "MASK"]:
                at += 3
            corners = []
            while at < len(tokens) and tokens[at] == "(":
                corner, at = point(tokens, at, corners[-1] if corners else (0, 0), where)
                corners.append(corner)
            if keyword == "RECT":
                if len(corners) != 2:
                    raise Failure(f"{where}: RECT with {len(corners)} corners")
                shape = db.Polygon(db.Box(db.Point(*corners[0]), db.Point(*corners[1])))
            else:
                shape = db.Polygon([db.Point(*corner) for corner in corners])
            special["shapes"].setdefault(layer, []).append(shape)
        elif keyword == "VIA":
            name = tokens[at]
            at += 1
            if tokens[at] in ORIENTS:
                at += 1
            while at < len(tokens) and tokens[at] == "(":
                place, at = point(tokens, at, (0, 0), where)
                special["vias"].append((name, place[0], place[1]))
        else:
            while at < len(tokens) and tokens[at] != "+":
                at += 1


def read_routing(tokens, at, where, via_layers, special):
    """One ROUTED/FIXED/COVER/SHIELD item with its NEW segments; returns the index after it."""
    while True:
        layer, width = tokens[at], tokens[at + 1]
        if not width.lstrip("-").isdigit():
            raise Failure(f"{where}: cannot read wire width '{width}' on {layer}")
        width = int(width)
        at += 2
        while tokens[at:at + 1] == ["+"] and at + 1 < len(tokens) and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
            at += 3
        last = None
        while at < len(tokens) and tokens[at] not in ("NEW", "+"):
            if tokens[at] == "(":
                place, at = point(tokens, at, last or (0, 0), where)
                if last is not None and place != last:
                    special["wires"].setdefault(layer, []).append((last, place, width))
                last = place
            elif tokens[at] == "MASK":
                at += 2
            else:
                if last is None:
                    raise Failure(f"{where}: via {tokens[at]} before any point")
                name = tokens[at]
                at += 1
                if at < len(tokens) and tokens[at] in ORIENTS:
                    at += 1
                columns = rows = 1
                step = (0, 0)
                if at < len(tokens) and tokens[at] == "DO":
                    columns, rows = int(tokens[at + 1]), int(tokens[at + 3])
                    step = (int(tokens[at + 5]), int(tokens[at + 6]))
                    at += 7
                for column in range(columns):
                    for row in range(rows):
                        special["vias"].append((name, last[0] + column * step[0], last[1] + row * step[1]))
                if at < len(tokens) and tokens[at] == "(":
                    other = via_layers.get(name, set()) - {layer}
                    metals = [metal for metal in other if not metal.lower().startswith(("via", "topvia", "cont"))]
                    if len(metals) != 1:
                        raise Failure(f"{where}: wire continues after via {name}, whose layers are unknown")
                    layer = metals[0]
        if at < len(tokens) and tokens[at] == "NEW":
            at += 1
            continue
        return at


def probe(start, end):
    """A thin box on the centre line of a special wire segment, inside the wire's shape."""
    (x1, y1), (x2, y2) = start, end
    if x1 != x2 and y1 != y2:
        raise Failure(f"special wire ({x1} {y1}) ({x2} {y2}) is neither horizontal nor vertical")
    if x1 == x2:
        low, high = sorted((y1, y2))
        inset = 1 if high - low > 2 else 0
        return db.Box(x1 - 1, low + inset, x1 + 1, high - inset)
    low, high = sorted((x1, x2))
    inset = 1 if high - low > 2 else 0
    return db.Box(low + inset, y1 - 1, high - inset, y1 + 1)


# Windows

def deck_windows(chip, size, step, dbu):
    """Windows of with_density_backup: the stepped grid, then the top row, right column and corner calls."""
    left, bottom, width, height = chip.left, chip.bottom, chip.width(), chip.height()
    origin_x = left + ((size - step) / 2 if width >= size else 0)
    origin_y = bottom + ((size - step) / 2 if height >= size else 0)
    count_x = max(1 + math.floor((width - size) / step), 1)
    count_y = max(1 + math.floor((height - size) / step), 1)
    calls = [("grid", origin_x, origin_y, count_x, count_y)]
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)
    if need_top:
        calls.append(("top row", origin_x, top_y, max(2, count_x), 1))
    if need_right:
        calls.append(("right column", right_x, origin_y, 1, max(2, count_y)))
    if (need_top and width > size) or (need_right and height > size):
        calls.append(("corner", right_x, top_y, 1, 2))

    border = (size - step) / 2
    chip_box = chip.to_itype(dbu)
    windows = {}
    for kind, x0, y0, columns, rows in calls:
        for row in range(rows):
            for column in range(columns):
                x = x0 + column * step - border
                y = y0 + row * step - border
                box = db.DBox(x, y, x + size, y + size).to_itype(dbu)
                key = (box.left, box.bottom, box.right, box.top)
                # klayout runs a call of a single tile untiled, and the deck's script then sees no tile
                evaluated = columns * rows > 1
                if key in windows:
                    windows[key]["evaluated"] |= evaluated
                    continue
                windows[key] = {"kind": kind, "box": box, "cell": (column, row), "evaluated": evaluated}
    result = list(windows.values())
    for window in result:
        window["reported"] = window["evaluated"] and window["box"].inside(chip_box)
    return result, calls


class Cells(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


# Layout

def check_layers(layout, deck_layers, kit_pairs, top_name):
    measured = {}
    for name, layers in deck_layers.items():
        for pair in [layers["drawing"], layers["fill"], *layers["mask"], *layers["slit"]]:
            measured.setdefault(pair[0], name)
    surprises = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0:
            surprises.append(f"layer '{info.name}' has no GDS number")
        elif info.layer in measured and (info.layer, info.datatype) not in kit_pairs:
            surprises.append(f"{info.layer}/{info.datatype} ({measured[info.layer]}) is not in the kit's layer table")
    if surprises:
        raise Failure(f"layer map surprise in {top_name}'s GDS: " + "; ".join(surprises))


def split_instances(layout, top, def_data, args):
    """Category cells holding copies of the top cell's instances, by instance name, master and via placement."""
    components = def_data["components"]
    cells = {part: layout.create_cell(f"density_part_{part}") for part in CELL_PARTS + ["wires", "straps", "other"]}
    special_vias = {}
    for name, x, y in def_data["special"]["vias"]:
        special_vias[(name, x, y)] = special_vias.get((name, x, y), 0) + 1
    counts = {part: 0 for part in cells}
    seen = set()
    masters_seen = {}
    matched_vias = 0
    others = {}
    for instance in top.each_inst():
        cell_name = layout.cell_name(instance.cell_index)
        name = instance.property(NAME_PROPERTY) if instance.prop_id else None
        if name is not None and name in components:
            master = components[name]
            if master != cell_name:
                raise Failure(f"instance {name} is {cell_name} in the GDS but {master} in the DEF")
            if instance.is_regular_array():
                raise Failure(f"instance {name} is an array in the GDS")
            seen.add(name)
            if name.startswith("spare_"):
                part = "spare"
            elif master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
                part = "filler"
            elif master.startswith("RM_IHPSG13_"):
                part = "sram"
            elif master == args.tile_master:
                part = "tile"
            else:
                part = "logic"
                masters_seen[master] = masters_seen.get(master, 0) + 1
            cells[part].insert(instance.cell_inst)
            counts[part] += 1
        elif cell_name.startswith("VIA_") and name is None:
            for trans in instance.cell_inst.each_trans():
                key = (cell_name[4:], trans.disp.x, trans.disp.y)
                if special_vias.get(key):
                    special_vias[key] -= 1
                    matched_vias += 1
                    part = "straps"
                else:
                    part = "wires"
                cells[part].insert(db.CellInstArray(instance.cell_index, trans))
                counts[part] += 1
        else:
            cells["other"].insert(instance.cell_inst)
            counts["other"] += instance.size()
            others[cell_name] = others.get(cell_name, 0) + instance.size()
    if not seen and components:
        raise Failure("the GDS instances carry no instance names (GDS property 1), so they cannot be matched to the DEF")
    missing = [name for name in components if name not in seen]
    if missing:
        raise Failure(f"{len(missing)} placed DEF components are not in the GDS top cell, e.g. {missing[:3]}")
    left = sum(special_vias.values())
    if left:
        example = [key for key, value in special_vias.items() if value][:3]
        raise Failure(f"{left} special-net vias of the DEF are not in the GDS top cell, e.g. {example}")
    foreign = sorted(master for master in masters_seen if not master.startswith("sg13g2_"))
    return cells, counts, matched_vias, others, foreign


def split_wiring(layout, top, cells, def_data, deck_layers, layer_map, special_layers):
    """The top cell's own shapes into straps (touching a special wire's centre line) and signal wires."""
    drawing_of = {layers["drawing"]: name for name, layers in deck_layers.items()}
    probes = {}
    for layer, segments in def_data["special"]["wires"].items():
        probes.setdefault(layer, db.Region()).insert([probe(a, b) for a, b, _ in segments])
    for layer, shapes in def_data["special"]["shapes"].items():
        region = db.Region(shapes)
        probes.setdefault(layer, db.Region()).insert(region.sized(-1))
    unknown = sorted(layer for layer in probes if layer not in layer_map)
    if unknown:
        raise Failure(f"layer map surprise: DEF special wiring on {unknown}, which the kit's layer map does not name")
    by_gds = {}
    for layer, region in probes.items():
        pair = special_layers.get(layer)
        if pair is None:
            raise Failure(f"layer map surprise: the kit's layer map has no special-net (SPNET) layer for {layer}")
        if pair[0] in {p[0] for p in drawing_of} and pair not in drawing_of:
            raise Failure(f"layer map surprise: special wiring on {layer} maps to {pair[0]}/{pair[1]}, "
                          "not to the deck's drawing datatype")
        by_gds.setdefault(pair, db.Region()).insert(region)

    special_names = set(def_data["special"]["names"])
    report = {}
    for name, layers in deck_layers.items():
        index = layout.find_layer(*layers["drawing"])
        if index is None:
            continue
        own = db.Region(top.shapes(index))
        own.merged_semantics = False
        lines = by_gds.get(layers["drawing"], db.Region())
        straps = own.interacting(lines)
        wires = own.not_interacting(lines)
        cells["straps"].shapes(index).insert(straps)
        cells["wires"].shapes(index).insert(wires)
        unmatched = lines.not_interacting(own).count() if not lines.is_empty() else 0

        # net names the GDS writer attached, as a check on the split
        named = db.Region()
        for shape in top.shapes(index).each():
            if shape.property(NAME_PROPERTY) in special_names:
                named.insert(shape.polygon)
        differ = (named ^ straps).area() * layout.dbu * layout.dbu
        area = layout.dbu * layout.dbu
        report[name] = {"top_shapes": own.count(), "straps_um2": straps.area() * area, "wires_um2": wires.area() * area,
                        "special_segments_without_shape": unmatched, "named_special_um2": named.area() * area,
                        "named_differ_um2": differ}
    return report


def measure_layer(layout, top, cells, layers, chip_box, runs, jobs):
    """Areas (dbu2) per elementary cell of every run for the total, the union of parts and each part."""
    def index_of(pair):
        return layout.find_layer(*pair)

    drawing = index_of(layers["drawing"])
    fill = index_of(layers["fill"])
    masks = [i for i in (index_of(p) for p in layers["mask"]) if i is not None and not layout_empty(top, i)]
    slits = [i for i in (index_of(p) for p in layers["slit"]) if i is not None and not layout_empty(top, i)]
    names = []
    inputs = []
    if drawing is not None:
        inputs.append(("in_d", top.cell_index(), drawing))
    if fill is not None:
        inputs.append(("in_f", top.cell_index(), fill))
    for number, index in enumerate(masks):
        inputs.append((f"in_m{number}", top.cell_index(), index))
    for number, index in enumerate(slits):
        inputs.append((f"in_s{number}", top.cell_index(), index))
    if not inputs:
        return None

    base = [name for name, _, _ in inputs if not name.startswith("in_s")]
    total = " + ".join(base)
    if slits:
        total = f"({total}) - ({' + '.join(name for name, _, _ in inputs if name.startswith('in_s'))})"
    script = [f"var t = ({total}).merged;"]
    regions = {"total": "t"}
    union_parts = [name for name in ("in_d", "in_f") if name in base]
    if masks or slits:
        script.append(f"var u = ({' + '.join(union_parts)}).merged;")
        regions["union"] = "u"
    if drawing is not None:
        for part in CELL_PARTS + ["wires", "straps", "other"]:
            inputs.append((f"in_{part}", cells[part].cell_index(), drawing))
            script.append(f"var p_{part} = in_{part}.merged;")
            regions[part] = f"p_{part}"
    if fill is not None:
        script.append("var p_fill = in_f.merged;")
        regions["fill"] = "p_fill"

    script.insert(0, "var b = _tile.bbox;"
                     " var cl = b.left < chip_l ? chip_l : b.left; var cb = b.bottom < chip_b ? chip_b : b.bottom;"
                     " var cr = b.right > chip_r ? chip_r : b.right; var ct = b.top > chip_t ? chip_t : b.top;"
                     " var inside = cl < cr && cb < ct;")
    for key, variable in regions.items():
        script.append(f"_output(o_{key}_full, {variable}.area(b));")
        script.append(f"_output(o_{key}_chip, inside ? {variable}.area(Box.new(cl, cb, cr, ct)) : 0);")

    results = {}
    for run_name, (x0, y0, columns, rows, step) in runs.items():
        processor = db.TilingProcessor()
        processor.dbu = layout.dbu
        processor.threads = jobs
        processor.tile_size(step, step)
        processor.tile_origin(x0, y0)
        processor.tiles(columns, rows)
        for name, cell_index, layer_index in inputs:
            processor.input(name, layout, cell_index, layer_index)
        for key, value in zip(("chip_l", "chip_b", "chip_r", "chip_t"),
                              (chip_box.left, chip_box.bottom, chip_box.right, chip_box.top)):
            processor.var(key, value)
        receivers = {}
        for key in regions:
            for kind in ("full", "chip"):
                receivers[(key, kind)] = Cells()
                processor.output(f"o_{key}_{kind}", receivers[(key, kind)])
        processor.queue("\n".join(script))
        processor.execute(f"density {run_name}")
        results[run_name] = {key: receiver.values for key, receiver in receivers.items()}
        missing = [key for key, receiver in receivers.items() if len(receiver.values) != columns * rows]
        if missing:
            raise Failure(f"tiling run {run_name} returned {len(receivers[missing[0]].values)} "
                          f"of {columns * rows} tiles for {missing[0]}")
    return results, list(regions)


def layout_empty(top, index):
    return top.begin_shapes_rec(index).at_end()


# Output

def pct(value):
    return "-" if value is None else f"{100 * value:.2f}"


def limit_text(low, high):
    if low is not None and high is not None:
        return f"{100 * low:g}-{100 * high:g}"
    if low is not None:
        return f">{100 * low:g}"
    if high is not None:
        return f"<{100 * high:g}"
    return "none"


def box_text(box):
    return f"({box.left:.2f},{box.bottom:.2f};{box.right:.2f},{box.top:.2f})"


def write_text(path, result, parts):
    rows = []
    add = rows.append
    add(f"Layer densities of {result['top']} as the kit's density deck forms them")
    add("")
    add(f"GDS   {result['gds']}")
    add(f"DEF   {result['def']}")
    add(f"Deck  {result['deck']}")
    chip = result["chip"]
    add(f"Chip  {chip['source']} {box_text(db.DBox(*chip['box_um']))}, {chip['area_um2']:.2f} um2")
    add("")
    for line in result["method"]:
        add(line)
    add("")

    add("Global density, % of the chip area")
    header = f"{'layer':<10} {'limits':>7} {'total':>7} " + " ".join(f"{TITLES[p]:>7}" for p in parts)
    header += f" {'empty':>7} {'parts':>7}"
    add(header)
    for name, layer in result["layers"].items():
        figures = layer["global"]
        line = f"{name:<10} {layer['global_limits']:>7} {pct(figures['total']):>7} "
        line += " ".join(f"{pct(figures['parts'].get(p)):>7}" for p in parts)
        line += f" {pct(figures['empty']):>7} {pct(figures['parts_sum']):>7}"
        add(line)
    add("")
    add("'total' is the deck's merged layer (drawing, filler and mask, less slits) over the chip area.")
    add("'parts' is the sum of the columns before 'empty', which can exceed the total where parts overlap.")
    add("")

    windows = result["windows"]
    add(f"Windows, {result['window']['size_um']:g} x {result['window']['size_um']:g} um stepped by "
        f"{result['window']['step_um']:g} um: {len(windows)} placed, "
        f"{sum(w['evaluated_by_deck'] for w in windows)} evaluated by the deck, "
        f"{sum(w['reported_by_deck'] for w in windows)} reported by it when out of limits")
    add("Density in a window is the layer area in it over the window area inside the chip.")
    add("")
    add(f"{'layer':<10} {'rule':>7} {'min %':>7}  {'window':<36} {'max %':>7}  window")
    for name, layer in result["layers"].items():
        extremes = layer["window_extremes"]
        if extremes is None:
            add(f"{name:<10} {layer['window_limits']:>7} no windows")
            continue
        low, high = extremes["min"], extremes["max"]
        low_box = box_text(db.DBox(*windows[low["window"]]["box_um"])) + ("" if low["reported_by_deck"] else " *")
        high_box = box_text(db.DBox(*windows[high["window"]]["box_um"])) + ("" if high["reported_by_deck"] else " *")
        add(f"{name:<10} {layer['window_limits']:>7} {100 * low['density']:>7.2f}  {low_box:<36} "
            f"{100 * high['density']:>7.2f}  {high_box}")
    add("* a window the deck does not report, even when it is out of limits")
    add("")

    names = list(result["layers"])
    short = {"Activ": "Activ", "GatPoly": "GatPoly", "TopMetal1": "TM1", "TopMetal2": "TM2"}
    add("Every window, total density in %")
    add(f"{'#':>3} {'call':<13} {'window (um)':<40} {'deck':<9} " + " ".join(
        f"{short.get(n, n.replace('Metal', 'M')):>7}" for n in names))
    for number, window in enumerate(windows):
        flag = "reported" if window["reported_by_deck"] else ("skipped" if not window["evaluated_by_deck"]
                                                              else "dropped")
        line = f"{number:>3} {window['kind']:<13} {box_text(db.DBox(*window['box_um'])):<40} {flag:<9} "
        line += " ".join(f"{100 * window['layers'][n]['density']:>7.2f}" if n in window["layers"] else f"{'-':>7}"
                         for n in names)
        add(line)
    add("")
    add("reported: the deck evaluates the window and would report it. dropped: the deck evaluates it but the")
    add("window reaches past the chip box, so its marker is removed. skipped: the deck's call has a single")
    add("window, which klayout runs untiled, so the window is never evaluated.")
    add("")
    for line in result["checks"]:
        add(line)
    Path(path).write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out-json", required=True)
    parser.add_argument("--out-text", required=True)
    parser.add_argument("--tile-master", default="rot_tile", help="master of the hardened tiles at the top")
    parser.add_argument("--deck", help="density deck (default: the kit's)")
    parser.add_argument("--jobs", type=int, default=4, help="threads of the tiled area runs")
    args = parser.parse_args()
    started = time.time()

    try:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk and not args.deck:
            raise Failure("PDK_ROOT is not set")
        tech = Path(pdk or "") / "ihp-sg13g2/libs.tech/klayout/tech"
        deck = Path(args.deck) if args.deck else tech / "drc/rule_decks/density.drc"
        deck_layers, boundary_pair, seal_pair = read_deck(deck)
        rules = read_rules(deck)
        kit_pairs = read_layer_table(tech / "sg13g2.lyp")
        layer_map, special_layers = read_layer_map(tech / "sg13g2.map")

        # DEF
        def_data = read_def(Path(args.def_path))
        if def_data["design"] != args.top:
            raise Failure(f"{args.def_path} is the DEF of {def_data['design']}, not of {args.top}")

        # GDS
        if not Path(args.gds).is_file():
            raise Failure(f"GDS {args.gds} not found")
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise Failure(f"{args.gds} has no cell {args.top}")
        check_layers(layout, deck_layers, kit_pairs, args.top)
        scale = 1 / (def_data["units"] * layout.dbu)
        if abs(scale - round(scale)) > 1e-9:
            raise Failure(f"DEF units {def_data['units']} do not fit the GDS database unit {layout.dbu}")
        if round(scale) != 1:
            raise Failure(f"DEF units {def_data['units']} differ from the GDS database unit {layout.dbu}")
        print(f"read {args.top}: {len(def_data['components'])} components, "
              f"{len(def_data['special']['vias'])} special-net vias ({time.time() - started:.0f} s)", flush=True)

        # chip area as the deck selects it
        chip = None
        for label, pair in (("prBoundary (189/0)", boundary_pair), ("EdgeSeal boundary (39/4)", seal_pair)):
            index = layout.find_layer(*pair)
            if index is not None and not layout_empty(top, index):
                chip = (label, db.Region(top.begin_shapes_rec(index)))
                break
        if chip is None:
            chip = ("layout extent", db.Region(top.bbox()))
        chip_label, chip_region = chip
        chip_region.merge()
        if chip_region.count() != 1 or not chip_region[0].is_box():
            raise Failure(f"the chip area ({chip_label}) is not a single rectangle")
        chip_box = chip_region.bbox()
        chip_area = chip_region.area()
        chip_dbox = chip_box.to_dtype(layout.dbu)

        # categories
        cells, counts, matched_vias, others, foreign = split_instances(layout, top, def_data, args)
        wiring = split_wiring(layout, top, cells, def_data, deck_layers, layer_map, special_layers)
        print(f"split {args.top}: " + ", ".join(f"{TITLES[p]} {counts[p]}" for p in counts) +
              f" ({time.time() - started:.0f} s)", flush=True)

        # windows
        sizes = {rules[keys[2]] for keys in RULES.values() if keys[2]}
        if len(sizes) != 1:
            raise Failure(f"the deck's window sizes differ between layers: {sorted(sizes)}")
        size = sizes.pop()
        step = 0.5 * size
        windows, calls = deck_windows(chip_dbox, size, step, layout.dbu)

        # tiled runs: one grid of step-sized cells per deck call, the first widened to cover the layout
        extent = top.bbox() + chip_box
        runs = {}
        for kind, x0, y0, columns, rows in calls:
            x0b, y0b = x0 - (size - step) / 2, y0 - (size - step) / 2
            cell_columns, cell_rows, first_x, first_y = columns + 1, rows + 1, 0, 0
            if kind == "grid":
                dext = extent.to_dtype(layout.dbu)
                first_x = min(0, math.floor((dext.left - x0b) / step))
                first_y = min(0, math.floor((dext.bottom - y0b) / step))
                cell_columns = max(columns + 1, math.ceil((dext.right - x0b) / step)) - first_x
                cell_rows = max(rows + 1, math.ceil((dext.top - y0b) / step)) - first_y
            runs[kind] = (x0b + first_x * step, y0b + first_y * step, cell_columns, cell_rows, step)
            for window in windows:
                if window["kind"] == kind:
                    window["cells"] = (kind, window["cell"][0] - first_x, window["cell"][1] - first_y)

        # measure
        dbu2 = layout.dbu * layout.dbu
        layers_out = {}
        window_out = [{"kind": w["kind"], "box_um": [w["box"].left * layout.dbu, w["box"].bottom * layout.dbu,
                                                     w["box"].right * layout.dbu, w["box"].top * layout.dbu],
                       "evaluated_by_deck": w["evaluated"], "reported_by_deck": w["reported"], "layers": {}}
                      for w in windows]
        for window, out in zip(windows, window_out):
            clipped = window["box"] & chip_box
            window["chip_area"] = clipped.area() if not clipped.empty() else 0
            out["area_in_chip_um2"] = window["chip_area"] * dbu2
            out["clipped_box_um"] = [clipped.left * layout.dbu, clipped.bottom * layout.dbu,
                                     clipped.right * layout.dbu, clipped.top * layout.dbu] if window["chip_area"] else None
        used_parts = PARTS + (["other"] if counts["other"] else [])
        for name, layers in deck_layers.items():
            layer_started = time.time()
            low_key, high_key, _, window_low_key, window_high_key = RULES[name]
            low = rules[low_key] if low_key else None
            high = rules[high_key] if high_key else None
            window_low = rules[window_low_key] if window_low_key else None
            window_high = rules[window_high_key] if window_high_key else None
            measured = measure_layer(layout, top, cells, layers, chip_box, runs, args.jobs)
            entry = {"gds_layers": {"drawing": list(layers["drawing"]), "fill": list(layers["fill"]),
                                    "mask": [list(p) for p in layers["mask"]],
                                    "slit": [list(p) for p in layers["slit"]]},
                     "global_limits": limit_text(low, high), "window_limits": limit_text(window_low, window_high),
                     "limits": {"global_min": low, "global_max": high, "window_min": window_low,
                                "window_max": window_high}}
            if measured is None:
                entry["present"] = False
                zero = {"total": 0.0, "parts": {p: 0.0 for p in used_parts}, "empty": 1.0, "parts_sum": 0.0}
                entry["global"] = zero
                entry["global_area_um2"] = {"total": 0.0, "parts": {p: 0.0 for p in used_parts},
                                            "empty": chip_area * dbu2}
                for window, out in zip(windows, window_out):
                    out["layers"][name] = {"density": 0.0, "density_of_full_window": 0.0,
                                           "parts": {p: 0.0 for p in used_parts}, "empty": 1.0 if window["chip_area"] else None}
                entry["window_extremes"] = extremes_of(name, window_out)
                layers_out[name] = entry
                continue
            results, keys = measured
            entry["present"] = True

            def total_of(key, kind):
                return sum(results["grid"][(key, kind)].values())

            def window_sum(window, key, kind):
                run, column, row = window["cells"]
                values = results[run][(key, kind)]
                return sum(values[(column + dx, row + dy)] for dx in (0, 1) for dy in (0, 1))

            union_key = "union" if "union" in keys else "total"
            areas = {"total": total_of("total", "full")}
            part_areas = {p: (total_of(p, "chip") if p in keys else 0.0) for p in used_parts}
            union_in_chip = total_of(union_key, "chip")
            entry["global_area_um2"] = {"total": areas["total"] * dbu2,
                                        "parts": {p: a * dbu2 for p, a in part_areas.items()},
                                        "empty": (chip_area - union_in_chip) * dbu2,
                                        "outside_chip": (areas["total"] - total_of("total", "chip")) * dbu2}
            entry["global"] = {"total": areas["total"] / chip_area,
                               "parts": {p: a / chip_area for p, a in part_areas.items()},
                               "empty": (chip_area - union_in_chip) / chip_area,
                               "parts_sum": sum(part_areas.values()) / chip_area}
            for window, out in zip(windows, window_out):
                full = window_sum(window, "total", "full")
                inside = window_sum(window, "total", "chip")
                area = window["chip_area"]
                out["layers"][name] = {
                    "density": inside / area if area else None,
                    "density_of_full_window": full / window["box"].area(),
                    "parts": {p: (window_sum(window, p, "chip") / area if p in keys else 0.0) if area else None
                              for p in used_parts},
                    "empty": (area - window_sum(window, union_key, "chip")) / area if area else None,
                }
            entry["window_extremes"] = extremes_of(name, window_out)
            layers_out[name] = entry
            print(f"  {name:<10} {100 * entry['global']['total']:6.2f} %  ({time.time() - layer_started:.0f} s)",
                  flush=True)

        checks = [f"Special-net vias of the DEF found in the GDS: {matched_vias} of {len(def_data['special']['vias'])}"]
        for name, report in wiring.items():
            checks.append(f"{name}: {report['top_shapes']} top-cell shapes, {report['straps_um2']:.1f} um2 to straps "
                          f"and {report['wires_um2']:.1f} um2 to wires, {report['special_segments_without_shape']} "
                          f"special-net segments without a shape, {report['named_special_um2']:.1f} um2 named "
                          f"for a special net, differing from the straps by {report['named_differ_um2']:.2f} um2")
        if foreign:
            checks.append(f"WARNING: masters counted as logic that are not standard cells: {', '.join(foreign)}")
        if others:
            checks.append("Instances in the GDS top cell that the DEF does not place (column 'other'): " +
                          ", ".join(f"{k} {v}" for k, v in sorted(others.items())))

        method = [
            "Every figure comes from the flattened GDS and is exact (no per-master scaling or",
            "placement-box estimates). Areas are summed over step-sized tiles that each window is made of.",
            "Cell instances are assigned by their instance name (GDS property 1) and master from the DEF",
            "COMPONENTS: spare (names spare_*), filler (sg13g2_fill_*, sg13g2_decap_*), SRAM (RM_IHPSG13_*),",
            f"tiles ({args.tile_master}), logic (all other cells). Straps are the top cell's own shapes on a",
            "SPECIALNETS wire centre line and the vias the SPECIALNETS place. Wires are the top cell's other",
            "shapes and vias, so the DEF NETS section is not read. Fill is datatype 22 in every cell.",
            "A part is the union of its shapes on the drawing datatype. Parts can overlap, so they are listed",
            "next to the merged total and their sum can exceed it. Empty is the chip area outside all of them.",
        ]
        result = {
            "top": args.top, "gds": str(Path(args.gds).resolve()), "def": str(Path(args.def_path).resolve()),
            "deck": str(deck),
            "chip": {"source": chip_label, "box_um": [chip_dbox.left, chip_dbox.bottom, chip_dbox.right, chip_dbox.top],
                     "area_um2": chip_area * dbu2},
            "window": {"size_um": size, "step_um": step,
                       "calls": [{"kind": k, "first_window_origin_um": [x - (size - step) / 2, y - (size - step) / 2],
                                  "columns": c, "rows": r} for k, x, y, c, r in calls]},
            "method": method,
            "parts": used_parts,
            "instances": counts,
            "layers": layers_out,
            "windows": window_out,
            "checks": checks,
            "runtime_s": round(time.time() - started, 1),
        }
        Path(args.out_json).write_text(json.dumps(result, indent=1) + "\n")
        write_text(args.out_text, result, used_parts)
    except Failure as error:
        print(f"FAIL: {error}", file=sys.stderr)
        print(f"FAIL: {error}")
        return 1
    print(f"wrote {args.out_text} and {args.out_json} ({time.time() - started:.0f} s)")
    return 0


def extremes_of(name, window_out):
    values = [(out["layers"][name]["density"], number) for number, out in enumerate(window_out)
              if out["layers"][name]["density"] is not None]
    if not values:
        return None
    low, high = min(values), max(values)
    return {kind: {"density": value, "window": number, "box_um": window_out[number]["box_um"],
                   "reported_by_deck": window_out[number]["reported_by_deck"]}
            for kind, (value, number) in (("min", low), ("max", high))}


if __name__ == "__main__":
    sys.exit(main())
