#!/usr/bin/env python3
"""Standard-cell power of each load run, split by kind of cell at each level.

Reads each run's per-cell report (instances.rpt of power.tcl) and its total, the final netlists of the top and of
the tile, which give each cell's place on the clock network, and the synthesis netlists, which tell logic from the
cells that the layout steps added. Every cell of the report must be found in a netlist and the kinds must add up
to the run's standard-cell total within 0.1%, or the script fails.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "common"))
import cell_kinds  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
CLOCK_GATES = re.compile(r"^sg13g2_(s?lgcp)_\d+$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
MEMORY = re.compile(r"^RM_IHPSG13_")
NUMBER = r"(-?[0-9.]+(?:e[-+]\d+)?)"
INSTANCE_LINE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

TOP_ROWS = [
    ("trunk", "Clock trunk, taps and branch heads, ahead of the gates"),
    ("delay ahead", "Clock delay chains ahead of the gates"),
    ("tree ahead", "Leaf trees and group buffers ahead of the gates"),
    ("delay behind", "Clock delay chains behind clock gates"),
    ("tree behind", "Leaf trees and group buffers behind clock gates"),
    ("gates", "Clock gates"),
    ("registers", "Registers"),
    ("logic", "Logic"),
    ("repair", "Repair buffers"),
    ("hold", "Hold buffers"),
    ("tie and antenna", "Tie, antenna and fill cells"),
    ("scan", "Scan chain output buffers"),
    ("spares", "Spare cell groups"),
]
TILE_ROWS = [
    ("tree ahead", "Clock tree ahead of the gates"),
    ("tree behind", "Clock tree behind clock gates"),
    ("gates", "Clock gates"),
    ("registers", "Registers"),
    ("logic", "Logic"),
    ("repair", "Repair buffers"),
    ("hold", "Hold buffers"),
    ("tie and antenna", "Tie, antenna and fill cells"),
    ("scan", "Scan chain output buffers"),
    ("spares", "Spare cell groups"),
]


class Netlist:
    """Cells of one module of a structural netlist: master and pin connections of each instance."""

    def __init__(self, path, module):
        text = Path(path).read_text()
        start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
        if not start:
            raise ValueError(f"{path} has no module {module}")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]
        self.cells = {}
        self.loads = defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            head = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not head or head.group(1) in KEYWORDS:
                continue
            master, name, pins = head.group(1), head.group(2).lstrip("\\"), head.group(3)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net:
                    connections[pin] = net.lstrip("\\")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin not in OUTPUT_PINS:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise ValueError(f"{path}: no cells in module {module}")

    def clock_roles(self, clock_net):
        """Role of every cell on the clock network: ahead of the gates, behind one, a gate, or a sink."""
        roles = {}
        front = [(clock_net, False)]
        seen = set()
        while front:
            net, behind = front.pop()
            if (net, behind) in seen:
                continue
            seen.add((net, behind))
            for name, pin in self.loads.get(net, []):
                master, connections = self.cells[name]
                if CLOCK_GATES.match(master):
                    if pin != "CLK":
                        continue
                    roles[name] = "gate"
                    if "GCLK" in connections:
                        front.append((connections["GCLK"], True))
                elif PASSING.match(master) and not SEQUENTIAL.match(master):
                    roles[name] = "behind" if behind else "ahead"
                    for output in ("X", "Y"):
                        if output in connections:
                            front.append((connections[output], behind))
                else:
                    roles.setdefault(name, "sink")
        return roles


def read_instances(path):
    """Internal, switching, leakage and total watts of each cell of report_power -instances."""
    cells = {}
    lines = Path(path).read_text().splitlines()
    rule = next((index for index, line in enumerate(lines) if line.startswith("----")), None)
    if rule is None:
        raise ValueError(f"{path} has no table")
    for line in lines[rule + 1:]:
        match = INSTANCE_LINE.match(line)
        if not match:
            raise ValueError(f"{path}: unread line '{line}'")
        name = match.group(5).replace("\\", "")
        if name in cells:
            raise ValueError(f"{path}: {name} is listed twice")
        cells[name] = [float(match.group(index)) for index in range(1, 5)]
    if not cells:
        raise ValueError(f"{path} lists no cell")
    return cells


def standard_cell_total(folder):
    """The run's total less its memories, as power_ratios.py takes it."""
    total = None
    for line in (folder / "power.rpt").read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "Total":
            total = float(fields[4])
    if total is None:
        raise ValueError(f"{folder / 'power.rpt'} gives no total")
    memories = 0.0
    for line in (folder / "memories.rpt").read_text().splitlines():
        match = INSTANCE_LINE.match(line)
        if match:
            memories += float(match.group(4))
    return total - memories


def kind_of(name, master, role, logic):
    if re.match(r"^spare_\d+_", name):
        return "spares"
    if role in ("ahead", "behind"):
        if name.startswith("clock_"):
            if re.match(r"^clock_(trunk|branch)_", name):
                return "trunk" if role == "ahead" else "tree behind"
            if name.startswith("clock_delay_"):
                return "delay " + role
        return "tree " + role
    if role == "gate" or CLOCK_GATES.match(master):
        return "gates"
    if SEQUENTIAL.match(master):
        return "registers"
    kind = cell_kinds.classify(name, master, logic, set())
    if kind in ("tie", "antenna", "fill"):
        return "tie and antenna"
    if kind == "clock tree":
        return "tree " + ("behind" if role == "behind" else "ahead")
    if kind in ("logic", "repair", "hold", "scan"):
        return kind
    raise ValueError(f"cell {name} ({master}) fits no kind")


def split_run(folder, top, tile, top_roles, tile_roles, top_logic, tile_logic, tile_names):
    cells = read_instances(folder / "instances.rpt")
    split = {"top": defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0]), "tiles": defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])}
    each_tile = {name: defaultdict(float) for name in tile_names}
    memories = 0
    for full, power in cells.items():
        head, _, rest = full.partition("/")
        if rest and head in tile_names:
            level, netlist, roles, logic, name = "tiles", tile, tile_roles, tile_logic, rest
        else:
            level, netlist, roles, logic, name = "top", top, top_roles, top_logic, full
        if name not in netlist.cells:
            raise ValueError(f"{full} of {folder / 'instances.rpt'} is in no netlist")
        master = netlist.cells[name][0]
        if MEMORY.match(master):
            memories += 1
            continue
        kind = kind_of(name, master, roles.get(name), logic)
        entry = split[level][kind]
        for index in range(4):
            entry[index] += power[index]
        entry[4] += 1
        if level == "tiles":
            each_tile[head][kind] += power[3]
    expected = len(top.cells) - len(tile_names) + len(tile_names) * len(tile.cells)
    if len(cells) != expected:
        raise ValueError(f"{folder / 'instances.rpt'} lists {len(cells)} cells, the netlists hold {expected}")
    if memories != 6:
        raise ValueError(f"{folder / 'instances.rpt'}: {memories} memories, 6 expected")
    return split, each_tile


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, required=True, help="folder of the power runs")
    parser.add_argument("--runs", nargs="+", default=["workload", "quarter", "idle"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--tile-synth", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--rst", type=Path, help="also write the table as reStructuredText here")
    args = parser.parse_args()

    try:
        top = Netlist(args.top_netlist, "baffin_doa")
        tile = Netlist(args.tile_netlist, "rot_tile")
        top_logic = cell_kinds.synthesized(args.top_synth)
        tile_logic = cell_kinds.synthesized(args.tile_synth)
        tile_names = {name for name, (master, _) in top.cells.items() if master == "rot_tile"}
        if len(tile_names) != 4:
            raise ValueError(f"{len(tile_names)} rot_tile instances in {args.top_netlist}, 4 expected")
        top_roles = top.clock_roles(args.clock)
        tile_roles = tile.clock_roles(args.clock)
        results = {}
        for run in args.runs:
            folder = args.build / run
            split, each_tile = split_run(folder, top, tile, top_roles, tile_roles, top_logic, tile_logic, tile_names)
            total = standard_cell_total(folder)
            summed = sum(entry[3] for level in split.values() for entry in level.values())
            if abs(summed - total) > 1e-3 * total:
                raise ValueError(f"{run}: the kinds add up to {summed * 1e3:.3f} mW, the run's total is {total * 1e3:.3f} mW")
            results[run] = (split, total, each_tile)
    except (OSError, ValueError) as error:
        print(f"FAIL: power_split.py: {error}")
        return 1

    lines = []
    header = f"{'level':6} {'kind':58} {'cells':>7}" + "".join(f" {run + ' mW':>12}" for run in args.runs)
    lines.append(header)
    for level, rows in (("top", TOP_ROWS), ("tiles", TILE_ROWS)):
        for kind, label in rows:
            count = max(results[run][0][level][kind][4] for run in args.runs)
            values = "".join(f" {results[run][0][level][kind][3] * 1e3:>12.3f}" for run in args.runs)
            lines.append(f"{level:6} {label:58} {count:>7}{values}")
        known = {kind for kind, _ in rows}
        for run in args.runs:
            other = set(results[run][0][level]) - known
            if other:
                print(f"FAIL: power_split.py: {run}: kinds {sorted(other)} at {level} have no row")
                return 1
    lines.append(f"{'all':6} {'Standard cells':58} {'':>7}" + "".join(f" {results[run][1] * 1e3:>12.3f}" for run in args.runs))

    # Behind each tile's clk pin
    for run in args.runs:
        each_tile = results[run][2]
        lines.append("")
        lines.append(f"{run + ', each tile (mW)':32}" + "".join(f" {name:>10}" for name in sorted(each_tile)))
        for kind, label in TILE_ROWS:
            values = "".join(f" {each_tile[name][kind] * 1e3:>10.3f}" for name in sorted(each_tile))
            lines.append(f"{label:32}{values}")
        lines.append(f"{'Whole tile':32}" + "".join(f" {sum(each_tile[name].values()) * 1e3:>10.3f}" for name in sorted(each_tile)))
    print("\n".join(lines))

    if args.rst:
        rst = [".. list-table::", "   :header-rows: 1", "", "   * - Level", "     - Kind", "     - Cells"]
        rst += [f"     - {run} (mW)" for run in args.runs]
        for level, rows in (("top", TOP_ROWS), ("tiles", TILE_ROWS)):
            for kind, label in rows:
                count = max(results[run][0][level][kind][4] for run in args.runs)
                rst += [f"   * - {'Top' if level == 'top' else 'Four tiles'}", f"     - {label}", f"     - {count:,}"]
                rst += [f"     - {results[run][0][level][kind][3] * 1e3:.3f}" for run in args.runs]
        rst += ["   * - All", "     - Standard cells", "     -"]
        rst += [f"     - {results[run][1] * 1e3:.3f}" for run in args.runs]
        Path(args.rst).write_text("\n".join(rst) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
