#!/usr/bin/env python3
"""Check a block's timing model against flat port timing at one corner."""

import argparse
import fnmatch
import math
import re
import sys


class CheckError(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_liberty(text):
    words = tokens(text)
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position] != word:
            found = words[position] if position < len(words) else "end of file"
            raise CheckError(f"Liberty: expected '{word}' at token {position}, found '{found}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(words) and words[position] != ")":
            if words[position] != ",":
                values.append(unquote(words[position]))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while position < len(words) and words[position] != "}":
            name = words[position]
            position += 1
            if position >= len(words):
                raise CheckError(f"Liberty: file ends inside {group.kind}")
            if words[position] == ":":
                position += 1
                value = []
                while position < len(words) and words[position] not in (";", "}"):
                    value.append(unquote(words[position]))
                    position += 1
                if position < len(words) and words[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif words[position] == "(":
                values = arguments()
                if position < len(words) and words[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(values)
            else:
                raise CheckError(f"Liberty: cannot read '{name} {words[position]}' in {group.kind}")

    root = Group("file", [])
    body(root)
    if position != len(words):
        raise CheckError(f"Liberty: unexpected '{words[position]}' at top level")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"Liberty: {len(libraries)} library groups, 1 expected")
    return libraries[0]


def numbers(values):
    result = []
    for value in values:
        for item in value.split(","):
            item = item.strip()
            if item:
                try:
                    result.append(float(item))
                except ValueError:
                    raise CheckError(f"Liberty: '{item}' is not a number") from None
    return result


TIME_UNITS = {"1ns": 1.0, "1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1}
LOAD_UNITS = {"pf": 1.0, "ff": 1e-3}


class Model:
    def __init__(self, path, cell_name=None):
        try:
            with open(path) as handle:
                library = parse_liberty(handle.read())
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}") from None

        unit = library.attributes.get("time_unit", "1ns").replace(" ", "")
        if unit not in TIME_UNITS:
            raise CheckError(f"Liberty: time unit {unit} is not known")
        self.time_scale = TIME_UNITS[unit]
        load = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
        if len(load) != 2 or load[1].lower() not in LOAD_UNITS:
            raise CheckError(f"Liberty: capacitive load unit {load} is not known")
        self.load_scale = float(load[0]) * LOAD_UNITS[load[1].lower()]

        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2, 3)]
            indices = [numbers(template.complex[f"index_{axis}"][0]) if f"index_{axis}" in template.complex else None
                       for axis in (1, 2, 3)]
            self.templates[template.args[0]] = (variables, indices)

        cells = library.children("cell")
        if cell_name:
            cells = [cell for cell in cells if cell.args[0] == cell_name]
        if len(cells) != 1:
            raise CheckError(f"Liberty: {len(cells)} cells{' named ' + cell_name if cell_name else ''}, 1 expected")
        self.cell = cells[0].args[0]
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.args[0]] = pin
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.args[0]] = pin

    def arcs(self, pin_name, timing_type, related_pin):
        pin = self.pins.get(pin_name)
        if pin is None:
            raise CheckError(f"{pin_name}: no such pin in the model")
        return [timing for timing in pin.children("timing")
                if timing.attributes.get("timing_type") == timing_type
                and timing.attributes.get("related_pin", related_pin) == related_pin]

    def value(self, timing, table_kind, point):
        tables = timing.children(table_kind)
        if len(tables) != 1:
            raise CheckError(f"{len(tables)} {table_kind} tables, 1 expected")
        table = tables[0]
        template = table.args[0] if table.args else "scalar"
        values = numbers(table.complex.get("values", [[]])[0])
        if template == "scalar":
            if len(values) != 1:
                raise CheckError(f"scalar {table_kind} with {len(values)} values")
            return values[0] * self.time_scale
        if template not in self.templates:
            raise CheckError(f"{table_kind} names the unknown template {template}")
        variables, indices = self.templates[template]
        axes = []
        for axis in range(3):
            index = numbers(table.complex[f"index_{axis + 1}"][0]) if f"index_{axis + 1}" in table.complex \
                else indices[axis]
            if variables[axis] is None:
                break
            if variables[axis] not in point:
                raise CheckError(f"{table_kind} varies with {variables[axis]}, which the check does not set")
            scale = self.load_scale if "capacitance" in variables[axis] else self.time_scale
            axes.append(([value * scale for value in index], point[variables[axis]]))
        return interpolate(axes, values) * self.time_scale


def interpolate(axes, values):
    """Linear in each variable, extrapolated beyond the table's edges as timers do."""
    expected = math.prod(len(index) for index, _ in axes)
    if len(values) != expected:
        raise CheckError(f"table with {len(values)} values, {expected} expected")
    if not axes:
        return values[0]
    index, at = axes[0]
    stride = len(values) // len(index)
    rows = [values[row * stride:(row + 1) * stride] for row in range(len(index))]
    if len(index) == 1:
        return interpolate(axes[1:], rows[0])
    low = 0
    while low < len(index) - 2 and at > index[low + 1]:
        low += 1
    share = (at - index[low]) / (index[low + 1] - index[low])
    below = interpolate(axes[1:], rows[low])
    above = interpolate(axes[1:], rows[low + 1])
    return below + share * (above - below)


# Flat figures

FLAT_HEADER = ["figure", "port", "edge", "value_ns", "cell", "library"]


def read_flat(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None
    if not lines or lines[0].split("\t") != FLAT_HEADER:
        raise CheckError(f"{path}: header is not {' '.join(FLAT_HEADER)}")
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(FLAT_HEADER):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        figure, port, edge, value, cell, library = fields
        if edge not in ("rise", "fall"):
            raise CheckError(f"{path}:{number}: edge '{edge}'")
        try:
            value = float(value)
        except ValueError:
            raise CheckError(f"{path}:{number}: '{value}' is not a number") from None
        key = (figure, port, edge)
        if key in figures:
            raise CheckError(f"{path}:{number}: {figure} {port} {edge} given twice")
        figures[key] = (value, cell, library)
    if not figures:
        raise CheckError(f"{path}: no figures")
    return figures


# Comparison

DETAIL_ROWS = 3

# figure: (timing type, early group, table kinds by data edge)
CHECKS = {
    "setup": ("setup_rising", None, {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "hold": ("hold_rising", None, {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "clock_to_output_max": ("rising_edge", False, {"rise": "cell_rise", "fall": "cell_fall"}),
    "clock_to_output_min": ("rising_edge", True, {"rise": "cell_rise", "fall": "cell_fall"}),
    "insertion_max": ("max_clock_tree_path", None, {"rise": "cell_rise", "fall": "cell_fall"}),
    "insertion_min": ("min_clock_tree_path", None, {"rise": "cell_rise", "fall": "cell_fall"}),
}


def model_value(model, figure, port, edge, clock, point):
    timing_type, early, tables = CHECKS[figure]
    arcs = model.arcs(port, timing_type, clock)
    if early is not None:
        # The writer keeps a clock-to-output arc's early times in a second group, marked by an sdf_cond.
        arcs = [arc for arc in arcs if ("sdf_cond" in arc.attributes) == early]
    if figure.startswith("insertion"):
        arcs = [arc for arc in arcs if arc.attributes.get("timing_sense", "positive_unate") == "positive_unate"]
    if len(arcs) != 1:
        side = "" if early is None else (" early" if early else " late")
        raise CheckError(f"{port}: {len(arcs)}{side} {timing_type} arcs from {clock}, 1 expected")
    try:
        return model.value(arcs[0], tables[edge], point)
    except CheckError as error:
        raise CheckError(f"{port} {timing_type}: {error}") from None


def is_estimate(cell, library, estimate_cells, corner):
    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in estimate_cells):
        return True
    return corner != "typical" and re.search(r"typ", library, re.I) is not None


def expected_keys(model, flat, inputs, outputs, clock):
    keys = {("insertion_max", clock, "rise"), ("insertion_min", clock, "rise")}
    for name, pin in model.pins.items():
        direction = pin.attributes.get("direction")
        if direction == "input" and name != clock and any(fnmatch.fnmatchcase(name, p) for p in inputs):
            keys |= {(figure, name, edge) for figure in ("setup", "hold") for edge in ("rise", "fall")}
        if direction == "output" and any(fnmatch.fnmatchcase(name, p) for p in outputs):
            keys |= {(figure, name, edge) for figure in ("clock_to_output_max", "clock_to_output_min")
                     for edge in ("rise", "fall")}
    for figure, port, edge in flat:
        if figure not in CHECKS:
            raise CheckError(f"flat figure '{figure}' is not known")
    return sorted(keys | set(flat))


def compare(args):
    model = Model(args.liberty, args.cell)
    flat = read_flat(args.flat)
    point = {
        "related_pin_transition": args.clock_slew,
        "input_net_transition": args.clock_slew,
        "constrained_pin_transition": args.input_slew,
        "total_output_net_capacitance": args.load,
    }
    rows = []
    problems = []
    for figure, port, edge in expected_keys(model, flat, args.inputs, args.outputs, args.clock):
        if (figure, port, edge) not in flat:
            problems.append(f"{figure} {port} {edge}: no flat figure")
            continue
        measured, cell, library = flat[(figure, port, edge)]
        try:
            modelled = model_value(model, figure, port, edge, args.clock, point)
        except CheckError as error:
            problems.append(str(error))
            continue
        tolerance = max(args.tolerance, args.tolerance_share * abs(measured))
        difference = modelled - measured
        rows.append({
            "figure": figure, "port": port, "edge": edge, "model": modelled, "flat": measured,
            "difference": difference, "tolerance": tolerance, "within": abs(difference) <= tolerance,
            "estimate": is_estimate(cell, library, args.estimate_cells, args.corner), "cell": cell,
        })
    return rows, problems


def summary(rows):
    lines = [f"{'figure':<22}{'edge':<6}{'ports':>6}{'worst port':>20}{'model':>9}{'flat':>9}{'diff':>9}"
             f"{'tol':>8}  result"]
    groups = {}
    for row in rows:
        groups.setdefault((row["figure"], row["edge"]), []).append(row)
    details = []
    for (figure, edge), members in sorted(groups.items()):
        members.sort(key=lambda row: row["tolerance"] - abs(row["difference"]))
        worst = members[0]
        out = [row for row in members if not row["within"]]
        estimates = sum(row["estimate"] for row in members)
        result = f"{len(out)} out" if out else "ok"
        if estimates:
            result += f", {estimates} estimate{'s' if estimates > 1 else ''}"
        lines.append(f"{figure:<22}{edge:<6}{len(members):>6}{worst['port']:>20}{worst['model']:>9.4f}"
                     f"{worst['flat']:>9.4f}{worst['difference']:>+9.4f}{worst['tolerance']:>8.4f}  {result}")
        shown = out[:DETAIL_ROWS] + [row for row in members[DETAIL_ROWS:] if row["estimate"] and row["within"]]
        shown += [row for row in members[:DETAIL_ROWS] if row["estimate"] and row["within"]]
        for row in shown:
            mark = "ok " if row["within"] else "OUT"
            note = f" (estimate: rests on {row['cell']})" if row["estimate"] else ""
            details.append(f"{mark} {figure} {row['port']} {edge}: model {row['model']:.4f}, flat {row['flat']:.4f}, "
                           f"diff {row['difference']:+.4f}, tolerance {row['tolerance']:.4f}{note}")
        if len(out) > DETAIL_ROWS:
            details.append(f"    and {len(out) - DETAIL_ROWS} more {figure} {edge} out of tolerance")
    return lines + details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the block's timing model")
    parser.add_argument("--flat", required=True, help="flat figures (port_timing.tcl)")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell", help="cell of the model, if the file holds several")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--inputs", nargs="+", default=["*"], help="patterns of the inputs whose setup and hold count")
    parser.add_argument("--outputs", nargs="+", default=["*"], help="patterns of the outputs whose clock-to-output counts")
    parser.add_argument("--clock-slew", type=float, default=0.0, help="ns at the clock port in the flat run")
    parser.add_argument("--input-slew", type=float, default=0.0, help="ns at the inputs in the flat run")
    parser.add_argument("--load", type=float, required=True, help="pF on each output in the flat run")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--tolerance-share", type=float, required=True, help="of the flat figure, where larger")
    parser.add_argument("--estimate-cells", nargs="*", default=[], help="cells whose models are abstract")
    parser.add_argument("--report", help="TSV of every figure")
    args = parser.parse_args()
    args.inputs = [word for pattern in args.inputs for word in pattern.split()]
    args.outputs = [word for pattern in args.outputs for word in pattern.split()]
    args.estimate_cells = [word for pattern in args.estimate_cells for word in pattern.split()]

    try:
        rows, problems = compare(args)
    except CheckError as error:
        print(f"FAIL {args.corner}: {error}")
        return 1

    print(f"{args.liberty} against {args.flat}, {args.corner} corner")
    print(f"tolerance: {args.tolerance:.3f} ns or {args.tolerance_share:.0%} of the flat figure, whichever is larger")
    for line in summary(rows):
        print(line)
    for problem in problems:
        print(f"MISSING {problem}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("figure\tport\tedge\tmodel_ns\tflat_ns\tdifference_ns\ttolerance_ns\twithin\testimate\n")
            for row in rows:
                handle.write(f"{row['figure']}\t{row['port']}\t{row['edge']}\t{row['model']:.5f}\t{row['flat']:.5f}\t"
                             f"{row['difference']:+.5f}\t{row['tolerance']:.5f}\t{int(row['within'])}\t"
                             f"{int(row['estimate'])}\n")

    out = sum(not row["within"] for row in rows)
    if out or problems or not rows:
        print(f"FAIL {args.corner}: {out} of {len(rows)} figures out of tolerance, {len(problems)} missing")
        return 1
    print(f"PASS {args.corner}: {len(rows)} figures within tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
