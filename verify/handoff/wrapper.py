#!/usr/bin/env python3
"""Verilog wrapper around a block's timing model, with ports of the block's own names."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "liberty"))
from check_liberty import CheckError, parse_liberty  # noqa: E402

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}


def block_ports(library, cell_name):
    cells = [cell for cell in library.children("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise CheckError(f"Liberty: {len(cells)} cells named {cell_name}, 1 expected")
    widths = {}
    for bus_type in library.children("type"):
        try:
            widths[bus_type.args[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
        except (KeyError, ValueError):
            raise CheckError(f"Liberty: type {bus_type.args[0]} has no bit_from and bit_to") from None

    ports = []
    for group in cells[0].groups:
        if group.kind not in ("pin", "bus"):
            continue
        name = group.args[0]
        direction = DIRECTIONS.get(group.attributes.get("direction", ""))
        if direction is None:
            raise CheckError(f"Liberty: {group.kind} {name} has no direction")
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            raise CheckError(f"Liberty: {group.kind} {name} is no plain Verilog name")
        bits = None
        if group.kind == "bus":
            bus_type = group.attributes.get("bus_type")
            if bus_type not in widths:
                raise CheckError(f"Liberty: bus {name} has no known bus_type")
            bits = widths[bus_type]
        ports.append((name, direction, bits))
    if not ports:
        raise CheckError(f"Liberty: cell {cell_name} has no pins")
    return ports


def wrapper(cell_name, ports, source):
    names = [name for name, _, _ in ports]
    lines = [f"// {cell_name} for timing its constraints alone, written by verify/handoff/wrapper.py from {source}"]
    lines.append(f"module {cell_name}_wrapper ({', '.join(names)});")
    for name, direction, bits in ports:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {cell_name} u_block (\n{connections}\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("out")
    parser.add_argument("--cell", default="baffin_doa")
    args = parser.parse_args()
    try:
        with open(args.liberty) as handle:
            library = parse_liberty(handle.read())
        ports = block_ports(library, args.cell)
    except (OSError, CheckError) as error:
        print(f"ERROR: {args.liberty}: {error}")
        return 1
    pathlib.Path(args.out).write_text(wrapper(args.cell, ports, args.liberty))
    print(f"wrapper.py: {args.out}, {len(ports)} ports of {args.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
