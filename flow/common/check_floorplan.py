#!/usr/bin/env python3
"""Floorplan check of the placed rotation tile.

    check_floorplan.py PLACED.def [--scan-def 3_scan_swap.def] [--config flow/rot_tile/config.mk]

Exits 1 on the first failed rule, and also when an input is missing.
"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

NORTH = ("clk", "rst_n", "tile_index", "factor_")
SOUTH = ("test_mode", "scan_en", "scan_in", "scan_out")
WEST = ("eastward_in_", "westward_out_")
EAST = ("eastward_out_", "westward_in_")
UNDER_MEMORY = {
    "factor_write_data": "A_DIN",
    "factor_read_data": "A_DOUT",
    "factor_address": "A_ADDR",
}
ROUTING_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}
PIN_LAYERS = {"Metal2", "Metal3"}
TOLERANCE = 1.0


def read_config(path: Path) -> dict[str, str]:
    """The make variables of the flow settings, with $(NAME) expanded."""
    text = path.read_text().replace("\\\n", " ")
    values: dict[str, str] = {}
    for line in text.splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = " ".join(match.group(2).split())

    def expand(value: str) -> str:
        return re.sub(
            r"\$\((\w+)\)",
            lambda name: expand(values.get(name.group(1), os.environ.get(name.group(1), ""))),
            value,
        )

    return {name: expand(value) for name, value in values.items()}


class Def:
    """The parts of a DEF file that the rules read."""

    def __init__(self, path: Path):
        text = path.read_text()
        self.unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [int(value) / self.unit for value in corners]
        self.rows = [
            (int(count), site)
            for site, count in re.findall(r"^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY 1", text, re.M)
        ]

        self.components: dict[str, str] = {}
        for name, master in re.findall(r"^\s+- (\S+) (\S+)", self.section(text, "COMPONENTS"), re.M):
            self.components[name] = master

        self.pins: dict[str, dict] = {}
        for block in self.section(text, "PINS").split("\n    - ")[1:]:
            name = block.split()[0]
            layers = re.findall(r"LAYER (\S+)", block)
            place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
            self.pins[name] = {
                "layers": layers,
                "x": int(place.group(1)) / self.unit if place else None,
                "y": int(place.group(2)) / self.unit if place else None,
                "supply": "USE POWER" in block or "USE GROUND" in block,
            }

        self.nets: dict[str, list[tuple[str, str]]] = {}
        self.net_layers: set[str] = set()
        for block in self.section(text, "NETS").split(";\n"):
            match = re.match(r"\s*- (\S+)", block)
            if not match:
                continue
            self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block)
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", block))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text: str, name: str) -> str:
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


def lef_sizes(path: str) -> tuple[dict[str, float], dict[str, float]]:
    """Areas of the macros and of the sites in a cell LEF."""
    text = Path(path).read_text()
    areas = {}
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        areas[name] = float(width) * float(height)
    sites = {}
    for name, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sites[name] = float(width) * float(height)
    return areas, sites


def memory_pins(path: str) -> tuple[float, dict[str, float]]:
    text = Path(path).read_text()
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))
    centres = {}
    for name, body in re.findall(r"^  PIN (\S+)(.*?)^  END \1", text, re.S | re.M):
        shape = re.search(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", body)
        if shape:
            centres[name] = (float(shape.group(1)) + float(shape.group(2))) / 2
    return width, centres


def is_flop(master: str) -> bool:
    return bool(re.match(r"sg13g2_s?df", master))


def trace_chains(design: Def, count: int) -> list[str]:
    """Follows each chain from scan_in[k] through SCD and Q to scan_out[k]."""
    problems = []
    by_pin: dict[tuple[str, str], str] = {}
    for net, connections in design.nets.items():
        for connection in connections:
            by_pin[connection] = net
    on_chain: dict[str, int] = {}

    def next_stop(net: str) -> list[tuple[str, str]]:
        """Scan inputs and scan outputs that the net reaches through buffers."""
        stops, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        stops.append(("PIN", pin))
                    continue
                master = design.components.get(instance, "")
                if pin == "SCD":
                    stops.append((instance, pin))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    output = by_pin.get((instance, "X"))
                    if output:
                        pending.append(output)
        return stops

    for chain in range(count):
        net = f"scan_in[{chain}]"
        if net not in design.nets:
            problems.append(f"chain {chain}: no net {net}")
            continue
        length = 0
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                problems.append(f"chain {chain}: after {length} flops the chain reaches {len(stops)} scan inputs")
                break
            instance, pin = stops[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if instance in on_chain:
                problems.append(f"chain {chain}: {instance} is also on chain {on_chain[instance]}")
                break
            on_chain[instance] = chain
            length += 1
            net = by_pin.get((instance, "Q"))
            if net is None:
                problems.append(f"chain {chain}: {instance} drives nothing from Q")
                break
        print(f"chain {chain}: {length} flops")

    # The unused spare groups' flops are on no chain by design (specification, Spare cells).
    flops = [name for name, master in design.components.items() if is_flop(master)]
    spares = [name for name in flops if re.match(r"spare_\d+_flop_[a-z]+$", name)]
    flops = [name for name in flops if name not in spares]
    if spares:
        print(f"{len(spares)} spare flops, on no chain by design")
    plain = [name for name in flops if not design.components[name].startswith("sg13g2_sdf")]
    missing = [name for name in flops if name not in on_chain]
    if plain:
        problems.append(f"{len(plain)} flops are no scan flops, such as {plain[0]}")
    if missing:
        problems.append(f"{len(missing)} of {len(flops)} flops are on no chain, such as {missing[0]}")
    return problems


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed", type=Path)
    parser.add_argument("--scan-def", type=Path)
    parser.add_argument("--config", type=Path, default=Path("flow/rot_tile/config.mk"))
    arguments = parser.parse_args()
    scan_path = arguments.scan_def or arguments.placed.with_name("3_scan_swap.def")
    for path in (arguments.placed, scan_path, arguments.config):
        if not path.is_file():
            print(f"FAIL: {path} is missing")
            return 1

    config = read_config(arguments.config)
    placed = Def(arguments.placed)
    scan = Def(scan_path)
    areas, sites = lef_sizes(config["CELL_LEF"])
    problems: list[str] = []

    # outline
    width = placed.die[2] - placed.die[0]
    height = placed.die[3] - placed.die[1]
    low, high = float(config["DIE_WIDTH_MIN"]), float(config["DIE_WIDTH_MAX"])
    print(f"die {width:.2f} x {height:.2f} um")
    if not low <= width <= high:
        problems.append(f"width {width:.2f} um is outside {low}..{high}")

    # utilization of the scan netlist, and of all placed cells for the record
    core = sum(count * sites[site] for count, site in placed.rows)
    target = float(config["CORE_UTILIZATION"])
    scan_area = sum(areas[master] for master in scan.components.values())
    placed_area = sum(areas[master] for master in placed.components.values())
    utilization = 100 * scan_area / core
    print(f"utilization {utilization:.2f}% of the scan netlist, {100 * placed_area / core:.2f}% placed")
    if abs(utilization - target) > 1.0:
        problems.append(f"utilization {utilization:.2f}% is not within {target}% +-1")

    # pins on their sides
    signal_pins = {name: pin for name, pin in placed.pins.items() if not pin["supply"]}
    sides = {"north": NORTH, "south": SOUTH, "west": WEST, "east": EAST}
    edges = {
        "north": lambda pin: abs(pin["y"] - placed.die[3]) <= TOLERANCE,
        "south": lambda pin: abs(pin["y"] - placed.die[1]) <= TOLERANCE,
        "west": lambda pin: abs(pin["x"] - placed.die[0]) <= TOLERANCE,
        "east": lambda pin: abs(pin["x"] - placed.die[2]) <= TOLERANCE,
    }
    for name, pin in signal_pins.items():
        side = next((side for side, prefixes in sides.items() if name.startswith(prefixes)), None)
        if side is None:
            problems.append(f"pin {name} has no side")
        elif pin["x"] is None:
            problems.append(f"pin {name} is not placed")
        elif not edges[side](pin):
            problems.append(f"pin {name} at ({pin['x']}, {pin['y']}) is not on the {side} edge")
        if not set(pin["layers"]) <= PIN_LAYERS:
            problems.append(f"pin {name} is on {' '.join(pin['layers'])}")

    # factor pins under the memory's pins
    memory_width, memory = memory_pins(config["SRAM_LEF"])
    shift = (width - memory_width) / 2
    under = 0
    for name, pin in signal_pins.items():
        base, _, bit = name.partition("[")
        if base not in UNDER_MEMORY or pin["x"] is None:
            continue
        target_x = memory[f"{UNDER_MEMORY[base]}[{bit}"] + shift
        under += 1
        if abs(pin["x"] - target_x) > TOLERANCE:
            problems.append(f"pin {name} at x {pin['x']} is {pin['x'] - target_x:+.2f} um off the memory's pin")
    print(f"{under} factor pins checked against the memory's pins")

    # crossings at one height on both sides
    pairs = 0
    for name, pin in signal_pins.items():
        for inner, outer in (("eastward_in_", "eastward_out_"), ("westward_in_", "westward_out_")):
            if name.startswith(inner):
                twin = signal_pins.get(outer + name[len(inner):])
                pairs += 1
                if twin is None:
                    problems.append(f"pin {name} has no twin")
                elif twin["y"] != pin["y"]:
                    problems.append(f"pin {name} at y {pin['y']} and its twin at y {twin['y']} differ")
    print(f"{pairs} crossing pin pairs checked")

    # layers
    if config.get("MAX_ROUTING_LAYER") != "Metal4" or config.get("MIN_ROUTING_LAYER") != "Metal1":
        problems.append("the flow's routing layers are not Metal1 to Metal4")
    used = placed.net_layers | placed.special_layers
    used.update(layer for pin in placed.pins.values() for layer in pin["layers"])
    if not used <= ROUTING_LAYERS:
        problems.append(f"layers above Metal4 in use: {' '.join(sorted(used - ROUTING_LAYERS))}")

    # scan chains
    problems.extend(trace_chains(placed, int(config["SCAN_CHAINS"])))

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print("PASS: floorplan rules hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
