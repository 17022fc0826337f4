#!/usr/bin/env python3
"""Check that every signal pin of an abstract LEF can be reached from the block's edge on its own layer.

For each signal pin shape, the check takes the obstructions and the other pins' shapes on the same layer, grows them by
the layer's spacing (to a wide shape for obstructions, between narrow shapes for pins) and half its minimum wire width, and asks whether the pin touches the free space that is joined to
the outside of the block. A wire of minimum width can then run from the edge to the pin on that layer without touching
an obstruction. The check fails on a pin that cannot be reached, on a LEF line it cannot read, and on a block with no
signal pins.
"""

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import klayout.db as kdb

DBU = 1000
PARALLEL_RUN = 10.0  # um


@dataclass
class Layer:
    width: int
    spacing: int  # between narrow shapes
    wide_spacing: int  # to a wide shape


@dataclass
class Macro:
    name: str
    width: int = 0
    height: int = 0
    pins: dict[str, list[tuple[str, kdb.Box]]] = field(default_factory=dict)
    supplies: set[str] = field(default_factory=set)
    obstructions: dict[str, kdb.Region] = field(default_factory=dict)


class LefError(Exception):
    pass


def micron(word: str) -> int:
    return round(float(word) * DBU)


def rect(words: list[str], where: str) -> kdb.Box:
    if len(words) != 6 or words[5] != ";":
        raise LefError(f"{where}: cannot read '{' '.join(words)}'")
    x1, y1, x2, y2 = (micron(word) for word in words[1:5])
    return kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_layers(tech: Path) -> dict[str, Layer]:
    """Minimum width of each routing layer, its spacing between narrow shapes, and its spacing to a wide shape.

    The spacing to a wide shape is the largest that the layer asks at a parallel run under PARALLEL_RUN, since a pin
    lies at the block's edge and its lane is short.
    """
    layers: dict[str, Layer] = {}
    for block in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", tech.read_text(), re.M | re.S):
        name, body = block.group(1), block.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"^\s*SPACINGTABLE\s*\n\s*PARALLELRUNLENGTH([^\n]*)\n(.*?);", body, re.M | re.S)
        if not width or not (plain or table):
            raise LefError(f"{tech}: layer {name} has no WIDTH or spacing")
        if table:
            runs = [float(value) for value in table.group(1).split()]
            rows = []
            for row in table.group(2).splitlines():
                words = row.split()
                if words[:1] != ["WIDTH"] or len(words) != len(runs) + 2:
                    raise LefError(f"{tech}: layer {name}: cannot read '{row.strip()}'")
                rows.append([float(value) for value in words[2:]])
            narrow = rows[0][0]
            short = [column for column, run in enumerate(runs) if run < PARALLEL_RUN]
            wide = max(rows[-1][column] for column in short)
        else:
            narrow = wide = float(plain.group(1))
        layers[name] = Layer(micron(width.group(1)), micron(str(narrow)), micron(str(wide)))
    if not layers:
        raise LefError(f"{tech}: no routing layers")
    return layers


def read_macro(lef: Path) -> Macro:
    lines = lef.read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if line.split()[:1] == ["MACRO"]), None)
    if start is None:
        raise LefError(f"{lef}: no MACRO")
    macro = Macro(lines[start].split()[1])
    section = None  # ("PIN", name) or ("OBS", None)
    layer = None
    use = None
    shapes: list[tuple[str, kdb.Box]] = []
    for number in range(start + 1, len(lines)):
        words = lines[number].split()
        where = f"{lef}:{number + 1}"
        if not words or words[0] == "#":
            continue
        key = words[0]
        if section is None:
            if key == "END" and words[1:] == [macro.name]:
                break
            if key == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise LefError(f"{where}: cannot read SIZE")
                macro.width, macro.height = micron(words[1]), micron(words[3].rstrip(";"))
            elif key == "ORIGIN":
                if micron(words[1]) != 0 or micron(words[2]) != 0:
                    raise LefError(f"{where}: origin other than 0 0")
            elif key == "PIN":
                section, layer, use, shapes = ("PIN", words[1]), None, None, []
            elif key == "OBS":
                section, layer = ("OBS", None), None
            elif key in {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"}:
                pass
            else:
                raise LefError(f"{where}: unexpected '{lines[number].strip()}'")
            continue
        kind, name = section
        if key == "END" and (words[1:] == [name] if kind == "PIN" else words[1:] == []) and layer != "PORT":
            if kind == "PIN":
                if use in {"POWER", "GROUND"}:
                    macro.supplies.add(name)
                else:
                    macro.pins[name] = shapes
            section = None
            continue
        if key == "PORT":
            layer = None
        elif key == "END" and words[1:] == []:
            layer = None  # end of a PORT
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if layer is None:
                raise LefError(f"{where}: RECT without a layer")
            box = rect(words, where)
            if kind == "PIN":
                shapes.append((layer, box))
            else:
                macro.obstructions.setdefault(layer, kdb.Region()).insert(box)
        elif key == "USE":
            use = words[1].rstrip(";")
        elif key in {"DIRECTION", "SHAPE", "CLASS", "TAPERRULE"} or (kind == "PIN" and key.startswith("ANTENNA")):
            pass
        elif key in {"POLYGON", "VIA", "PATH"}:
            raise LefError(f"{where}: {key} shapes are not read by this check")
        else:
            raise LefError(f"{where}: unexpected '{lines[number].strip()}'")
    if section is not None:
        raise LefError(f"{lef}: section {section} not ended")
    if macro.width <= 0 or macro.height <= 0:
        raise LefError(f"{lef}: no SIZE")
    return macro


def unreachable(macro: Macro, layers: dict[str, Layer]) -> list[str]:
    """Pins with a shape that no minimum-width wire reaches from outside the block on the shape's layer."""
    die = kdb.Box(0, 0, macro.width, macro.height)
    misses = []
    by_layer: dict[str, list[tuple[str, kdb.Box]]] = {}
    for name, shapes in macro.pins.items():
        for layer, box in shapes:
            by_layer.setdefault(layer, []).append((name, box))
    for layer, shapes in sorted(by_layer.items()):
        if layer not in layers:
            misses.extend(f"{name}: layer {layer} is not a routing layer" for name, _ in shapes)
            continue
        rule = layers[layer]
        half = (rule.width + 1) // 2
        margin = 4 * (rule.wide_spacing + half)
        obstruction = macro.obstructions.get(layer, kdb.Region()).merged().sized(rule.wide_spacing + half)
        frame = kdb.Region(die.enlarged(margin, margin)) - kdb.Region(die)
        for name, box in shapes:
            others = kdb.Region()
            for other, other_box in shapes:
                if other != name:
                    others.insert(other_box)
            blocked = obstruction + others.merged().sized(rule.spacing + half)
            free = (kdb.Region(die.enlarged(margin, margin)) - blocked).merged()
            # the part of the free space that is joined to the outside of the block
            outside = free.interacting(frame)
            # the wire's centre line may end anywhere on the pin shape
            if outside.interacting(kdb.Region(box)).is_empty():
                misses.append(f"{name} on {layer} at ({box.left / DBU:.3f} {box.bottom / DBU:.3f})")
    return misses


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", type=Path, required=True, help="technology LEF with the routing layers")
    parser.add_argument("lef", type=Path, nargs="+", help="abstract LEF of a block")
    arguments = parser.parse_args()
    failed = False
    try:
        layers = read_layers(arguments.tech)
        for lef in arguments.lef:
            macro = read_macro(lef)
            if not macro.pins:
                print(f"FAIL {lef}: {macro.name} has no signal pins")
                failed = True
                continue
            misses = unreachable(macro, layers)
            shapes = sum(len(shapes) for shapes in macro.pins.values())
            if misses:
                failed = True
                print(f"FAIL {lef}: {len(misses)} of {shapes} signal pin shapes of {macro.name} cannot be reached")
                for miss in misses[:20]:
                    print(f"  {miss}")
                if len(misses) > 20:
                    print(f"  and {len(misses) - 20} more")
            else:
                print(f"PASS {lef}: all {shapes} signal pin shapes of {macro.name} ({len(macro.pins)} pins) "
                      f"reachable from the edge on their layers")
    except LefError as error:
        print(f"FAIL {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
