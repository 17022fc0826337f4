#!/usr/bin/env python3
"""Outline and pin places of the rotation tile.

    floorplan.py NETLIST TCL JSON

The settings come from the environment, as the Makefile passes them.
"""

import json
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
import spares  # noqa: E402

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
PIN_MARGIN = 5.0


def liberty_areas(path: str) -> dict[str, float]:
    text = Path(path).read_text()
    pattern = re.compile(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)')
    return {name: float(area) for name, area in pattern.findall(text)}


def netlist_cells(path: str) -> dict[str, int]:
    counts: dict[str, int] = {}
    for master in re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", Path(path).read_text(), re.M):
        counts[master] = counts.get(master, 0) + 1
    return counts


def netlist_ports(path: str) -> list[str]:
    """Bit names of the top module's ports, in declaration order."""
    text = Path(path).read_text()
    ports = []
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+);", text, re.M
    ):
        for name in (part.strip() for part in names.split(",")):
            if not msb:
                ports.append(name)
                continue
            step = 1 if int(lsb) <= int(msb) else -1
            for bit in range(int(lsb), int(msb) + step, step):
                ports.append(f"{name}[{bit}]")
    return ports


def lef_layer(path: str, layer: str) -> tuple[float, float]:
    """Pitch and offset of a routing layer in a technology LEF."""
    text = Path(path).read_text()
    body = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.S | re.M).group(1)
    pitch = float(re.search(r"PITCH\s+([\d.]+)", body).group(1))
    offset_match = re.search(r"OFFSET\s+([\d.]+)", body)
    return pitch, float(offset_match.group(1)) if offset_match else 0.0


def macro_pins(path: str) -> tuple[float, dict[str, float]]:
    """Width of the macro and the x centre of each signal pin's first shape."""
    text = Path(path).read_text()
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))
    centres = {}
    for name, body in re.findall(r"^  PIN (\S+)(.*?)^  END \1", text, re.S | re.M):
        shape = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
        if shape and "!" not in name:
            centres[name] = (float(shape.group(1)) + float(shape.group(3))) / 2
    return width, centres


class Edge:
    """Free tracks along one edge of the die."""

    def __init__(self, pitch: float, offset: float, low: float, high: float):
        self.pitch = pitch
        self.offset = offset
        self.first = math.ceil((low - offset) / pitch)
        self.last = math.floor((high - offset) / pitch)
        self.taken: set[int] = set()

    def position(self, track: int) -> float:
        return round(self.offset + track * self.pitch, 3)

    def nearest(self, target: float) -> float:
        """The free track nearest the target, which is then taken."""
        centre = round((target - self.offset) / self.pitch)
        for step in range(0, self.last - self.first + 1):
            for track in (centre - step, centre + step):
                if self.first <= track <= self.last and track not in self.taken:
                    self.taken.add(track)
                    return self.position(track)
        raise RuntimeError(f"no free track near {target}")


def main() -> int:
    netlist, tcl_path, json_path = sys.argv[1:4]
    environment = os.environ
    utilization = float(environment["CORE_UTILIZATION"]) / 100
    die_width = float(environment["DIE_WIDTH"])
    vertical = environment["PIN_LAYER_VERTICAL"]
    horizontal = environment["PIN_LAYER_HORIZONTAL"]
    scan_flops = dict(pair.split(":") for pair in environment["SCAN_FLOPS"].split())

    if not float(environment["DIE_WIDTH_MIN"]) <= die_width <= float(environment["DIE_WIDTH_MAX"]):
        print(f"floorplan.py: DIE_WIDTH {die_width} is outside its bounds", file=sys.stderr)
        return 1
    sites = round(die_width / SITE_WIDTH)
    die_width = round(sites * SITE_WIDTH, 3)

    # scan netlist area
    areas = liberty_areas(environment["SLOW_LIB"])
    cells = netlist_cells(netlist)
    area = sum(areas[master] * count for master, count in cells.items())
    scan_area = area + sum(
        (areas[scan_flops[master]] - areas[master]) * count
        for master, count in cells.items()
        if master in scan_flops
    )
    flops = sum(count for master, count in cells.items() if master in scan_flops)

    # spare cells, which the utilization counts too
    spec = spares.read_spec(environment["SPARE_SPEC"])
    spare_area = spec.levels["rot_tile"].groups * spec.group_area(areas)
    placed_area = scan_area + spare_area

    # rows, also enough for the side pins at two tracks apiece
    ports = netlist_ports(netlist)
    crossing_bits = [port[len("eastward_in_"):] for port in ports if port.startswith("eastward_in_")]
    side_pitch, side_offset = lef_layer(environment["TECH_LEF"], horizontal)
    rows_for_area = math.ceil(placed_area / utilization / (die_width * ROW_HEIGHT))
    rows_for_pins = math.ceil((4 * len(crossing_bits) * side_pitch + 2 * PIN_MARGIN) / ROW_HEIGHT)
    rows = max(rows_for_area, rows_for_pins)
    die_height = round(rows * ROW_HEIGHT, 3)

    pins: dict[str, dict] = {}

    def place(name: str, edge: str, layer: str, x: float, y: float, target: float | None = None):
        pins[name] = {"edge": edge, "layer": layer, "x": x, "y": y, "target": target}

    # north: factor pins under the memory's pins, the rest near its control pins
    top_pitch, top_offset = lef_layer(environment["TECH_LEF"], vertical)
    north = Edge(top_pitch, top_offset, PIN_MARGIN, die_width - PIN_MARGIN)
    macro_width, macro = macro_pins(environment["SRAM_LEF"])
    shift = (die_width - macro_width) / 2
    under = {"factor_write_data": "A_DIN", "factor_read_data": "A_DOUT", "factor_address": "A_ADDR"}
    single = {"factor_request": "A_MEN", "factor_write": "A_WEN", "clk": "A_CLK"}
    for port in ports:
        base, _, bit = port.partition("[")
        if base in under:
            target = macro[f"{under[base]}[{bit}"] + shift
        elif port in single:
            target = macro[single[port]] + shift
        else:
            continue
        place(port, "north", vertical, north.nearest(target), die_height, round(target, 3))
    control = macro["A_REN"] + shift
    for port in ports:
        if port.startswith(("factor_readout", "factor_slot", "factor_word", "rst_n", "tile_index")):
            place(port, "north", vertical, north.nearest(control), die_height)

    # west and east: each crossing bit at one height on both sides
    side = Edge(side_pitch, side_offset, PIN_MARGIN, die_height - PIN_MARGIN)
    slots = 2 * len(crossing_bits)
    spacing = max(2, (side.last - side.first) // slots)
    start = (side.first + side.last) // 2 + (slots * spacing) // 2
    for index, bit in enumerate(crossing_bits):
        east_y = side.position(start - 2 * index * spacing)
        west_y = side.position(start - (2 * index + 1) * spacing)
        place(f"eastward_in_{bit}", "west", horizontal, 0.0, east_y)
        place(f"eastward_out_{bit}", "east", horizontal, die_width, east_y)
        place(f"westward_in_{bit}", "east", horizontal, die_width, west_y)
        place(f"westward_out_{bit}", "west", horizontal, 0.0, west_y)

    # south: each chain's ends in its own quarter, the controls in the middle
    south = Edge(top_pitch, top_offset, PIN_MARGIN, die_width - PIN_MARGIN)
    chains = int(environment["SCAN_CHAINS"])
    for chain in range(chains):
        middle = (chain + 0.5) * die_width / chains
        place(f"scan_in[{chain}]", "south", vertical, south.nearest(middle - 2.0), 0.0)
        place(f"scan_out[{chain}]", "south", vertical, south.nearest(middle + 2.0), 0.0)
    for name in ("test_mode", "scan_en"):
        place(name, "south", vertical, south.nearest(die_width / 2), 0.0)

    missing = [port for port in ports if port not in pins]
    if missing:
        print(f"floorplan.py: no place for {' '.join(missing)}", file=sys.stderr)
        return 1

    record = {
        "netlist_area_um2": round(area, 3),
        "scan_area_um2": round(scan_area, 3),
        "spare_area_um2": round(spare_area, 3),
        "cells": sum(cells.values()),
        "flops": flops,
        "die_width_um": die_width,
        "die_height_um": die_height,
        "rows": rows,
        "rows_for_area": rows_for_area,
        "rows_for_pins": rows_for_pins,
        "utilization_pct": round(100 * placed_area / (die_width * die_height), 2),
        "macro_shift_um": round(shift, 3),
        "pins": pins,
    }
    Path(json_path).write_text(json.dumps(record, indent=1) + "\n")

    lines = [
        f"set die_width {die_width}",
        f"set die_height {die_height}",
        "set pins {",
    ]
    for name, pin in pins.items():
        lines.append(f"    {{{name} {pin['layer']} {pin['x']} {pin['y']}}}")
    lines.append("}")
    Path(tcl_path).write_text("\n".join(lines) + "\n")

    print(
        f"floorplan.py: {record['cells']} cells, {flops} flops, scan area {scan_area:.0f} um2, spares {spare_area:.0f} um2, "
        f"die {die_width} x {die_height} um, utilization {record['utilization_pct']}%"
        + ("" if rows == rows_for_area else f" (height set by the side pins, {rows_for_area} rows by area)")
    )
    return 0


if __name__ == "__main__":
    sys.exit(main())
