#!/usr/bin/env python3
"""Checks a placed baffin_doa DEF against the floorplan targets."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import ROW_HEIGHT, factor_partners, read_lef_macros, read_netlist, read_settings  # noqa: E402

TOLERANCE = 0.01


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count_x) * float(step_x)) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[unescape(name)] = {"master": master, "x": float(place.group(2)) / units,
                                          "y": float(place.group(3)) / units, "orient": place.group(4)}
        else:
            components[unescape(name)] = {"master": master, "x": None, "y": None, "orient": None}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section, re.S | re.M):
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        special = "+ SPECIAL" in rest
        pins[unescape(name)] = {"layer": layer.group(1) if layer else None, "special": special,
                                "x": float(place.group(2)) / units if place else None,
                                "y": float(place.group(3)) / units if place else None}

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", special.group(1))) if special else set()

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    nets = []
    signal_layers = set()
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
        body = match.group(2)
        nets.append([(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)])
        signal_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", body))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "supply_layers": supply_layers, "signal_layers": signal_layers, "nets": nets}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, memory and tile LEFs")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, which the core is sized by")
    parser.add_argument("def_file")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = read_lef_macros(args.lef)
    layout = read_def(args.def_file)
    report = Report()
    components = layout["components"]

    def size(master):
        return lefs[master]["width"], lefs[master]["height"]

    # Die and core
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    ratio = die_width / die_height
    report.check(abs(ratio - settings["die_aspect"]) < 0.005,
                 f"die {die_width:.2f} x {die_height:.2f} um, aspect {ratio:.4f} (target {settings['die_aspect']})")
    if not layout["rows"]:
        report.check(False, "the DEF has no rows")
        return 1
    core = [min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + ROW_HEIGHT]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in lefs})
    report.check(not unknown, f"every master has a LEF ({', '.join(unknown[:4]) or 'all found'})")
    if unknown:
        return 1
    unplaced = [name for name, c in components.items() if c["x"] is None]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    # The target counts the synthesized cells; scan flops and repair buffers come on top of it
    macros = {settings["tile_master"], settings["factor_master"], settings["buffer_master"]}
    _, instances = read_netlist(args.netlist, settings["design"])
    missing = sorted({master for master, _ in instances if master not in lefs})
    report.check(not missing, f"every synthesized cell has a LEF ({', '.join(missing[:4]) or 'all found'})")
    if missing:
        return 1
    macro_area = sum(size(c["master"])[0] * size(c["master"])[1] for c in components.values() if c["master"] in macros)
    synthesized = sum(size(master)[0] * size(master)[1] for master, _ in instances if master not in macros)
    utilization = (synthesized + macro_area) / core_area
    target = settings["core_utilization"]
    report.check(abs(utilization - target) <= 0.01,
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, synthesized cells and macros fill "
                 f"{100 * utilization:.2f}% (target {100 * target:.0f} +-1)")
    filler = re.compile(r"sg13g2_(fill|decap)_")
    placed = sum(size(c["master"])[0] * size(c["master"])[1] for c in components.values()
                 if not filler.match(c["master"]))
    print(f"INFO placed cells and macros fill {100 * placed / core_area:.2f}% of the core")

    # Tiles along the south edge
    def by_master(master):
        return sorted(((name, c) for name, c in components.items() if c["master"] == master),
                      key=lambda item: item[1]["x"] or 0.0)

    tiles = by_master(settings["tile_master"])
    report.check(len(tiles) == 4, f"{len(tiles)} tiles")
    if len(tiles) != 4:
        return 1
    tile_width, tile_height = size(settings["tile_master"])
    halo = settings["macro_halo"]
    order = [int(re.search(r"(\d+)", name).group(1)) for name, _ in tiles]
    report.check(order == [0, 1, 2, 3], f"tiles from west to east are {order}")
    south = all(abs(c["y"] - core[1]) <= halo + TOLERANCE for _, c in tiles)
    report.check(south, "tiles on the south edge of the core, in one row")
    channels = [tiles[k + 1][1]["x"] - tiles[k][1]["x"] - tile_width for k in range(3)]
    report.check(all(0 < c <= settings["tile_channel"] + TOLERANCE for c in channels),
                 f"channels {', '.join(f'{c:.2f}' for c in channels)} um (at most {settings['tile_channel']:.0f})")
    west = tiles[0][1]["x"] - core[0]
    east = core[2] - tiles[3][1]["x"] - tile_width
    report.check(min(west, east) >= settings["end_strip_min"] - TOLERANCE,
                 f"end strips {west:.2f} and {east:.2f} um (at least {settings['end_strip_min']:.0f})")

    # Factor memories over their tiles
    factors = by_master(settings["factor_master"])
    factor_width, factor_height = size(settings["factor_master"])
    report.check(len(factors) == 4, f"{len(factors)} factor memories")
    tile_top = tiles[0][1]["y"] + tile_height
    for (tile_name, tile), (memory_name, memory) in zip(tiles, factors):
        offset = (memory["x"] + factor_width / 2) - (tile["x"] + tile_width / 2)
        band = memory["y"] - (tile["y"] + tile_height)
        report.check(abs(offset) <= 0.5 and memory["orient"] == "N"
                     and abs(band - settings["feed_band"]) <= 4.0,
                     f"{memory_name} over {tile_name}: centre off by {offset:.2f} um, orientation {memory['orient']}, "
                     f"feed band {band:.2f} um")

    # Factor pins of each tile under the memory pins that they serve
    tile_pins = lefs[settings["tile_master"]]["pins"]
    memory_pins = lefs[settings["factor_master"]]["pins"]
    pairs = [(pin, partner) for pin, partner in factor_partners().items() if pin in tile_pins and partner in memory_pins]
    worst = 0.0
    for (_, tile), (_, memory) in zip(tiles, factors):
        for pin, partner in pairs:
            worst = max(worst, abs(tile["x"] + tile_pins[pin]["x"] - memory["x"] - memory_pins[partner]["x"]))
    report.check(len(pairs) == len(factor_partners()) and worst <= 0.5,
                 f"{len(pairs)} factor pins of each tile under their memory pins, at most {worst:.2f} um aside")

    # Buffers at the north edge
    buffers = by_master(settings["buffer_master"])
    buffer_width, buffer_height = size(settings["buffer_master"])
    report.check(len(buffers) == 2, f"{len(buffers)} buffers")
    middle = (die_x0 + die_x1) / 2
    for name, buffer in buffers:
        north = abs(buffer["y"] + buffer_height - core[3]) <= halo + TOLERANCE
        side = "west" if "snapshot" in name else "east"
        on_side = (buffer["x"] + buffer_width / 2 < middle) == (side == "west")
        report.check(north and on_side and buffer["orient"] == "N",
                     f"{name} at the north edge, {side} side, orientation {buffer['orient']}")

    # Ports on their edges
    pins = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    unplaced_pins = [name for name, pin in pins.items() if pin["x"] is None]
    report.check(not unplaced_pins, f"every port is placed ({len(unplaced_pins)} unplaced)")
    edge_of = {"west": lambda p: p["x"] <= die_x0 + 1.0, "east": lambda p: p["x"] >= die_x1 - 1.0,
               "south": lambda p: p["y"] <= die_y0 + 1.0}
    groups = {"west": r"clk|rst_n|snapshot_.*", "east": r"result_.*", "south": r"test_mode|scan_.*"}
    for edge, pattern in groups.items():
        members = [name for name in pins if re.fullmatch(pattern, name)]
        wrong = [name for name in members if pins[name]["x"] is None or not edge_of[edge](pins[name])]
        report.check(members and not wrong, f"{len(members)} ports on the {edge} edge ({', '.join(wrong[:4]) or 'all'})")
    clock = pins.get("clk")
    first_memory = factors[0][1]["y"] if factors else die_y1
    report.check(clock is not None and clock["y"] is not None and tile_top <= clock["y"] <= first_memory,
                 "clk at the height of the feed band")
    spans = [(c["x"] - halo, c["x"] + tile_width + halo) for _, c in tiles]
    under = [name for name in pins if re.fullmatch(groups["south"], name) and pins[name]["x"] is not None
             and any(left < pins[name]["x"] < right for left, right in spans)]
    report.check(not under, f"test ports between tiles or at the ends ({', '.join(under[:4]) or 'all'})")
    result_top = max((p["y"] for n, p in pins.items() if n.startswith("result_") and p["y"] is not None), default=0)
    readout = [c for name, c in buffers if "readout" in name]
    report.check(bool(readout) and readout[0]["y"] - result_top < 400.0,
                 f"result port within 400 um below the readout buffer (top pin at {result_top:.2f} um)")

    # Layers
    order_of = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top_signal = settings["max_routing_layer"]
    report.check(top_signal == "Metal5", f"signal routing up to {top_signal}")
    above = {p["layer"] for p in pins.values() if p["layer"] in order_of
             and order_of.index(p["layer"]) > order_of.index(top_signal)}
    above |= {layer for layer in layout["signal_layers"] if layer in order_of
              and order_of.index(layer) > order_of.index(top_signal)}
    report.check(not above, f"no port or signal wire above {top_signal} ({', '.join(sorted(above)) or 'none'})")
    missing = [layer for layer in settings["supply_layers"] if layer not in layout["supply_layers"]]
    report.check(not missing and "TopMetal2" in layout["supply_layers"],
                 f"supply grid on {', '.join(sorted(layout['supply_layers'], key=order_of.index))}"
                 f" ({', '.join(missing) or 'every planned layer'} {'missing' if missing else 'present'})")

    # Capture registers near their memory pins, through repair buffers
    memories = {name: c for name, c in factors + buffers}
    pin_places = {}
    for name, memory in memories.items():
        for pin, place in lefs[memory["master"]]["pins"].items():
            pin_places[(name, pin)] = (memory["x"] + place["x"], memory["y"] + place["y"])
    drives = {}
    for net in layout["nets"]:
        for inst, pin in net:
            drives.setdefault((inst, pin), net)

    def sinks(net, depth):
        found = []
        for inst, pin in net:
            master = components.get(inst, {}).get("master", "")
            if re.match(r"sg13g2_s?df", master) and pin == "D":
                found.append(inst)
            elif depth and re.match(r"sg13g2_buf_", master) and pin == "A":
                found += sinks(drives.get((inst, "X"), []), depth - 1)
        return found

    depth = 0.0
    spread = 0.0
    count = 0
    for (name, pin), (x, y) in pin_places.items():
        if not pin.startswith("A_DOUT") or (name, pin) not in drives:
            continue
        for flop in sinks(drives[(name, pin)], 2):
            flop_place = components[flop]
            depth = max(depth, y - flop_place["y"])
            spread = max(spread, abs(flop_place["x"] - x))
            count += 1
    report.check(count > 0 and 0.0 < depth <= settings["capture_reach"],
                 f"{count} capture registers, the lowest {depth:.1f} um below its memory's pins "
                 f"(at most {settings['capture_reach']:.0f}), farthest {spread:.1f} um aside")

    print(f"{report.failures} failed" if report.failures else "floorplan targets kept")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
