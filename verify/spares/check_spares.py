#!/usr/bin/env python3
"""Spare cell groups of a final layout against their description: groups, cells, area and reach."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "common"))
import spares  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def read_def(path: str) -> tuple[float, list[tuple[str, str, float, float]]]:
    """DEF units per micron and the placed components: name, master, x, y (um)."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if not units or start < 0 or end < 0:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")
    dbu = float(units.group(1))
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    found = []
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        x, y = (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else (math.nan, math.nan)
        found.append((match.group(1).replace("\\", ""), match.group(2), x, y))
    if len(found) != declared:
        raise ValueError(f"{path}: read {len(found)} components of {declared}")
    return dbu, found


def used_pins(path: str) -> dict[str, list[str]]:
    """Spare cells that a net other than their group's ties and gated clock reaches, with those pins."""
    text = Path(path).read_text()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no NETS section")
    used: dict[str, list[str]] = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        if re.match(r"^spare_\d+_(low\d*|high|gclk)$", net):
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
            inst = inst.replace("\\", "")
            if SPARE.match(inst):
                used.setdefault(inst, []).append(pin)
    return used


def lef_sizes(paths: list[str]) -> dict[str, tuple[float, float]]:
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def check(spec_path: str, level: str, def_path: str, lefs: list[str]) -> tuple[bool, list[str]]:
    spec = spares.read_spec(spec_path)
    if level not in spec.levels:
        return False, [f"FAIL: {spec_path} has no level {level}"]
    plan = spec.levels[level]
    expected = spec.group_cells()
    sizes = lef_sizes(lefs)
    _, components = read_def(def_path)

    groups: dict[int, dict[str, tuple[str, float, float]]] = {}
    units = []
    for name, master, x, y in components:
        match = SPARE.match(name)
        width, height = sizes.get(master, (0.0, 0.0))
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = (master, x + width / 2, y + height / 2)
        elif any(name.startswith(unit + ".") for unit in plan.units):
            units.append((name, x + width / 2, y + height / 2))

    lines = []
    failed = False
    complete = {}
    for number in range(plan.groups):
        cells = groups.get(number, {})
        missing = sorted(set(expected) - set(cells))
        extra = sorted(set(cells) - set(expected))
        wrong = sorted(name for name in set(cells) & set(expected) if cells[name][0] != expected[name])
        unplaced = sorted(name for name, (_, x, _) in cells.items() if math.isnan(x))
        if missing or extra or wrong or unplaced:
            failed = True
            lines.append(f"FAIL: group {number:02d}: missing {missing or 'none'}, extra {extra or 'none'}, "
                         f"wrong master {wrong or 'none'}, unplaced {unplaced or 'none'}")
            continue
        complete[number] = (sum(x for _, x, _ in cells.values()) / len(cells),
                            sum(y for *_, y in cells.values()) / len(cells))
    for number in sorted(set(groups) - set(range(plan.groups))):
        failed = True
        lines.append(f"FAIL: group {number:02d} is not in the description ({plan.groups} groups)")

    if not units:
        failed = True
        lines.append(f"FAIL: no cell of {', '.join(plan.units)} in the layout")
    reach, farthest = 0.0, ""
    if complete and units:
        for name, x, y in units:
            nearest = min(abs(x - gx) + abs(y - gy) for gx, gy in complete.values())
            if nearest > reach:
                reach, farthest = nearest, name
    if not complete or reach > plan.reach_um:
        failed = True

    areas = {master: width * height for master, (width, height) in sizes.items()}
    cell_count = sum(len(cells) for cells in groups.values())
    area = sum(areas.get(master, math.nan) for cells in groups.values() for master, *_ in cells.values())
    lines.append(f"{'FAIL' if failed else 'PASS'}: {level}: {len(complete)} of {plan.groups} groups complete, "
                 f"{cell_count} spare cells, {area:.1f} um2; reach {reach:.1f} um (limit {plan.reach_um:g}) "
                 f"over {len(units)} cells of {', '.join(plan.units)}, farthest {farthest or 'none'}")
    used = used_pins(def_path)
    for number, (x, y) in sorted(complete.items()):
        taken = sorted(name.split("_", 2)[2] for name in used if SPARE.match(name).group(1) == f"{number:02d}")
        state = f"; used {', '.join(taken)}; {len(expected) - len(taken)} of {len(expected)} left" if taken else ""
        lines.append(f"  group {number:02d} at ({x:.1f}, {y:.1f}) um{state}")
    if used:
        lines.append(f"used: {len(used)} spare cells in {len({SPARE.match(name).group(1) for name in used})} groups")
        for name in sorted(used):
            lines.append(f"  {name}: {' '.join(sorted(used[name]))}")
    else:
        lines.append("used: none")
    return not failed, lines


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for sizes and areas")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        passed, lines = check(args.spec, args.level, args.def_path, args.lef)
    except (OSError, ValueError) as error:
        passed, lines = False, [f"FAIL: {error}"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
