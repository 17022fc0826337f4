#!/usr/bin/env python3
"""Reads the spare groups' description (flow/common/spares.spec), for the floorplans and the spare-cell check."""

import math
import re
from dataclasses import dataclass, field

TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"


@dataclass
class Level:
    groups: int
    reach_um: float
    units: list[str]


@dataclass
class Spec:
    cells: list[tuple[str, str, dict[str, list[str]]]] = field(default_factory=list)
    ties: int = 8
    levels: dict[str, Level] = field(default_factory=dict)

    def group_cells(self) -> dict[str, str]:
        """Every cell of one group, ties included: name -> master."""
        found = {name: master for name, master, _ in self.cells}
        lows = sum(len(pins["low"]) for *_, pins in self.cells)
        for k in range(math.ceil(lows / self.ties)):
            found[f"tie_low{k}"] = TIE_LOW
        if any(pins["high"] for *_, pins in self.cells):
            found["tie_high"] = TIE_HIGH
        return found

    def group_area(self, areas: dict[str, float]) -> float:
        return sum(areas[master] for master in self.group_cells().values())


def read_spec(path: str) -> Spec:
    spec = Spec()
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "cell" and len(words) >= 3:
            pins: dict[str, list[str]] = {"low": [], "high": [], "gclk": []}
            kind = None
            for word in words[3:]:
                if word in pins:
                    kind = word
                elif kind is None:
                    raise ValueError(f"{path}:{number}: a pin without its kind")
                else:
                    pins[kind].append(word)
            spec.cells.append((words[1], words[2], pins))
        elif words[0] == "ties" and len(words) == 2:
            spec.ties = int(words[1])
        elif (words[0] == "level" and len(words) >= 8 and words[2] == "groups" and words[4] == "reach"
              and words[6] == "units"):
            spec.levels[words[1]] = Level(int(words[3]), float(words[5]), words[7:])
        else:
            raise ValueError(f"{path}:{number}: unread line: {raw.rstrip()}")
    if not spec.cells or not spec.levels:
        raise ValueError(f"{path}: no cells or no levels")
    return spec


def lef_areas(paths: list[str]) -> dict[str, float]:
    """Cell areas from LEF SIZE lines."""
    areas: dict[str, float] = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return areas
