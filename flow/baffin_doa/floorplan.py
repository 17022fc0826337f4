#!/usr/bin/env python3
"""Floorplan plan of baffin_doa: die, macro slots and port places from the netlist and the LEFs."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
import spares  # noqa: E402

ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
GRID = 0.005


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{"):
            settings[match.group(1)] = value.strip("{}").split()
            continue
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s", body, re.S):
                rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if rects:
                    x1, y1, x2, y2 = map(float, rects[0])
                    pins[pin.group(1)] = {"x": (x1 + x2) / 2, "y": (y1 + y2) / 2,
                                          "use": use.group(1) if use else "SIGNAL"}
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return macros


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = match.group(1)
    ports = []
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);",
                                   body, re.M):
        direction, _, msb, lsb, names = declaration.groups()
        for name in (n.strip() for n in names.split(",")):
            if msb is None:
                ports.append((name, direction))
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.extend((f"{name}[{bit}]", direction) for bit in range(low, high + 1))
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M)
    return ports, instances


def snap(value, step, how=round):
    return how(value / step - 1e-9 if how is math.ceil else value / step + 1e-9) * step


def fixed(value):
    return round(round(value / GRID) * GRID, 3)


def plan_die(settings, fill_area, tile_width):
    margin = settings["core_margin"]
    aspect = settings["die_aspect"]
    core_area = fill_area / settings["core_utilization"]

    # (aspect*H - 2m)(H - 2m) = core area, for the die height H
    a = aspect
    b = -2 * margin * (aspect + 1)
    c = 4 * margin * margin - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    rows = round((die_height - 2 * margin) / ROW_HEIGHT)

    # The tile row must keep its end strips, or the die grows beyond the target
    span = 4 * tile_width + 3 * settings["tile_channel"]
    needed_width = span + 2 * settings["end_strip_min"] + 2 * SITE_WIDTH
    while aspect * (rows * ROW_HEIGHT + 2 * margin) - 2 * margin < needed_width:
        rows += 1

    core_height = rows * ROW_HEIGHT
    die_height = core_height + 2 * margin
    die_width = aspect * die_height
    core_x0 = snap(margin, SITE_WIDTH, math.ceil)
    core_width = snap(die_width - 2 * core_x0, SITE_WIDTH, math.floor)
    return {
        "die": [0.0, 0.0, fixed(die_width), fixed(die_height)],
        "core": [fixed(core_x0), margin, fixed(core_x0 + core_width), fixed(margin + core_height)],
        "rows": rows,
    }


def plan_macros(settings, floor, tile, factor, buffer):
    core_x0, core_y0, core_x1, core_y1 = floor["core"]
    channel = settings["tile_channel"]
    span = 4 * tile["width"] + 3 * channel
    west = core_x0 + snap((core_x1 - core_x0 - span) / 2, SITE_WIDTH, math.floor)

    # Tiles at the south edge of the core, on the site grid, channels rounded down
    tiles = []
    x = west
    for _ in range(4):
        tiles.append([fixed(x), fixed(core_y0)])
        x = core_x0 + snap(x + tile["width"] + channel - core_x0, SITE_WIDTH, math.floor)

    # Factor memories exactly centred over their tiles, whose factor pins were placed for that, across the feed band
    sram_y = core_y0 + snap(tile["height"] + settings["feed_band"], ROW_HEIGHT, math.ceil)
    factors = [[fixed(tile_x + (tile["width"] - factor["width"]) / 2), fixed(sram_y)] for tile_x, _ in tiles]

    # Buffers flush with the north edge of the core, over the outer factor memories
    buffer_y = core_y1 - buffer["height"]
    snapshot = [factors[0][0], fixed(buffer_y)]
    readout = [factors[3][0], fixed(buffer_y)]

    logic_band = buffer_y - (sram_y + factor["height"])
    if logic_band < 2 * settings["macro_halo"]:
        sys.exit(f"floorplan: no logic band is left between the factor memories and the buffers ({logic_band:.1f} um)")
    return {"tiles": tiles, "factors": factors, "snapshot_buffer": snapshot, "readout_buffer": readout,
            "logic_band": [fixed(sram_y + factor["height"]), fixed(buffer_y)]}


def spread(names, middle, pitch):
    start = middle - pitch * (len(names) - 1) / 2
    return [(name, start + pitch * index) for index, name in enumerate(names)]


def plan_pins(settings, ports, floor, macros, tile, buffer):
    die_width, die_height = floor["die"][2], floor["die"][3]
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    pitch = settings["pin_pitch"]
    names = [name for name, _ in ports]

    def matching(pattern):
        return [name for name in names if re.fullmatch(pattern, name)]

    def bits(base, low, high):
        return [f"{base}[{bit}]" for bit in range(low, high + 1) if f"{base}[{bit}]" in names]

    places = []

    # West edge: clock and reset at the feed band, snapshot port below the snapshot buffer
    feed_middle = macros["tiles"][0][1] + tile["height"] + settings["feed_band"] / 2
    for name, y in (("clk", feed_middle), ("rst_n", feed_middle - 2 * pitch)):
        if name in names:
            places.append((name, horizontal, 0.0, y))
    snapshot = matching(r"snapshot_(valid|ready|first|last)") + matching(r"snapshot_data\[\d+\]")
    snapshot.sort(key=lambda n: (n.startswith("snapshot_data"), int(re.sub(r"\D", "", n) or 0)))
    top = macros["snapshot_buffer"][1] - 2 * pitch
    places += [(name, horizontal, 0.0, top - pitch * index) for index, name in enumerate(snapshot)]

    # East edge: result port below the readout buffer
    result = matching(r"result_(valid|ready|last)") + matching(r"result_data\[\d+\]")
    result.sort(key=lambda n: (n.startswith("result_data"), int(re.sub(r"\D", "", n) or 0)))
    top = macros["readout_buffer"][1] - 2 * pitch
    places += [(name, horizontal, die_width, top - pitch * index) for index, name in enumerate(result)]

    # South edge: test ports in the end strips and the channels, each tile's chains west of it
    south_pitch = settings["south_pin_pitch"]
    tiles = macros["tiles"]
    gaps = [(floor["core"][0], tiles[0][0])]
    gaps += [(tiles[k][0] + tile["width"], tiles[k + 1][0]) for k in range(3)]
    gaps.append((tiles[3][0] + tile["width"], floor["core"][2]))
    groups = [matching(r"test_mode|scan_en") + bits("scan_in", 0, 3) + bits("scan_out", 0, 3)]
    groups += [bits("scan_in", 4 * k, 4 * k + 3) + bits("scan_out", 4 * k, 4 * k + 3) for k in (1, 2, 3)]
    groups.append(bits("scan_in", 16, 19) + bits("scan_out", 16, 19))
    for (left, right), group in zip(gaps, groups):
        if south_pitch * len(group) > right - left - 2 * settings["macro_halo"]:
            sys.exit(f"floorplan: {len(group)} pins do not fit between x {left:.2f} and {right:.2f}")
        places += [(name, vertical, x, 0.0) for name, x in spread(group, (left + right) / 2, south_pitch)]

    placed = {name for name, *_ in places}
    missing = [name for name in names if name not in placed]
    if missing:
        sys.exit(f"floorplan: no place for ports {', '.join(missing[:8])}")
    if any(y < 0 or y > die_height for *_, y in places):
        sys.exit("floorplan: a port lies beyond the die")
    return [[name, layer, fixed(x), fixed(y)] for name, layer, x, y in places]


def factor_partners():
    """The memory pin that each factor pin of the tile serves."""
    partners = {"clk": "A_CLK", "factor_request": "A_MEN", "factor_write": "A_WEN"}
    for bit in range(64):
        partners[f"factor_write_data[{bit}]"] = f"A_DIN[{bit}]"
        partners[f"factor_read_data[{bit}]"] = f"A_DOUT[{bit}]"
    for bit in range(9):
        partners[f"factor_address[{bit}]"] = f"A_ADDR[{bit}]"
    return partners


def plan_tile_pins(macros, tile, factor):
    """Places of the tile's factor pins on its north edge, each under the memory pin that it serves."""
    offset = macros["factors"][0][0] - macros["tiles"][0][0]
    pins = factor["pins"]
    partners = factor_partners()
    places = {name: fixed(pins[partner]["x"] + offset) for name, partner in partners.items() if partner in pins}

    # Readout tags go to the collector above: spare places right of the control pins
    control = max(pins[name]["x"] for name in pins if name.startswith(("A_ADDR", "A_MEN", "A_WEN", "A_REN", "A_DLY")))
    spare = ["factor_readout"] + [f"factor_slot[{bit}]" for bit in range(4)] + [f"factor_word[{bit}]" for bit in range(3)]
    for index, name in enumerate(spare):
        places[name] = fixed(control + offset + 2.0 + 0.96 * index)
    return {"edge": "north", "layer": "Metal2", "tile_width": tile["width"], "pins": places}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, memory and tile LEFs")
    parser.add_argument("--tcl", required=True, help="plan for the floorplan stage")
    parser.add_argument("--spares", required=True, help="the spare groups' description")
    parser.add_argument("--json", required=True, help="the same plan, with the tile's pin places")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = read_lef_macros(args.lef)
    ports, instances = read_netlist(args.netlist, settings["design"])
    for master in (settings["tile_master"], settings["factor_master"], settings["buffer_master"]):
        if master not in lefs:
            sys.exit(f"floorplan: no LEF gives {master}")
    tile = lefs[settings["tile_master"]]
    factor = lefs[settings["factor_master"]]
    buffer = lefs[settings["buffer_master"]]

    counts = {}
    cell_area = 0.0
    for master, _ in instances:
        counts[master] = counts.get(master, 0) + 1
        if master not in (settings["tile_master"], settings["factor_master"], settings["buffer_master"]):
            if master not in lefs:
                sys.exit(f"floorplan: no LEF gives {master}")
            cell_area += lefs[master]["width"] * lefs[master]["height"]
    expected = {settings["tile_master"]: 4, settings["factor_master"]: 4, settings["buffer_master"]: 2}
    for master, count in expected.items():
        if counts.get(master, 0) != count:
            sys.exit(f"floorplan: {counts.get(master, 0)} instances of {master}, {count} expected")

    # spare cells, which the utilization counts too
    spec = spares.read_spec(args.spares)
    cell_area += spec.levels["baffin_doa"].groups * spec.group_area(
        {master: size["width"] * size["height"] for master, size in lefs.items()})

    macro_area = 4 * tile["width"] * tile["height"] + 4 * factor["width"] * factor["height"] \
        + 2 * buffer["width"] * buffer["height"]
    floor = plan_die(settings, cell_area + macro_area, tile["width"])
    macros = plan_macros(settings, floor, tile, factor, buffer)
    pins = plan_pins(settings, ports, floor, macros, tile, buffer)
    core = floor["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    plan = {
        **floor, **macros,
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / core_area, 4),
        "tile_size": [tile["width"], tile["height"]],
        "pins": pins,
        "tile_pins": plan_tile_pins(macros, tile, factor),
    }
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")

    def tcl_list(values):
        return "{" + " ".join(tcl_list(v) if isinstance(v, list) else str(v) for v in values) + "}"

    lines = [f"set plan_{key} {tcl_list(plan[key])}" for key in
             ("die", "core", "tiles", "factors", "snapshot_buffer", "readout_buffer", "logic_band", "pins")]
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    print(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um, die {floor['die'][2]:.2f} x {floor['die'][3]:.2f} um, "
          f"utilization {100 * plan['utilization']:.2f}%")


if __name__ == "__main__":
    main()
