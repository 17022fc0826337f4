#!/usr/bin/env python3
"""Compare a block's abstract LEF with a reference of its outline and pins, or write that reference."""

import argparse
import sys
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation
from pathlib import Path

GENERATOR = "verify/abstract/compare_abstract.py"
PIN_KEYS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY",
            "GROUNDSENSITIVITY"}
MACRO_KEYS = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}


@dataclass(frozen=True)
class Shape:
    layer: str
    box: tuple[str, str, str, str]  # x1 y1 x2 y2 in um, as written

    def key(self) -> tuple:
        return self.layer, tuple(Decimal(value) for value in self.box)

    def __str__(self) -> str:
        return f"{self.layer} {' '.join(self.box)}"


@dataclass
class Pin:
    direction: str = "-"
    use: str = "-"
    shapes: list[Shape] = field(default_factory=list)


@dataclass
class Abstract:
    size: tuple[str, str] = ("", "")
    pins: dict[str, Pin] = field(default_factory=dict)


class LefError(Exception):
    pass


def number(word: str, where: str) -> str:
    try:
        Decimal(word)
    except InvalidOperation:
        raise LefError(f"{where}: '{word}' is not a number") from None
    return word


def statement(words: list[str], length: int, where: str, line: str) -> list[str]:
    """The words of a one-line statement of exactly `length` words before its semicolon."""
    if words and words[-1].endswith(";") and words[-1] != ";":
        words = words[:-1] + [words[-1][:-1], ";"]
    if len(words) != length + 1 or words[-1] != ";":
        raise LefError(f"{where}: cannot read '{line.strip()}'")
    return words[:-1]


def read_name(words: list[str], where: str, line: str) -> str:
    if len(words) != 2:
        raise LefError(f"{where}: cannot read '{line.strip()}'")
    return words[1]


def read_lef(lef: Path) -> tuple[str, Abstract]:
    try:
        lines = lef.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {lef}: {error}") from None

    macro_name = None
    abstract = Abstract()
    section = None  # MACRO, PIN, PORT or OBS
    pin_name = ""
    pin = Pin()
    layer = None
    for index, line in enumerate(lines):
        where = f"{lef.name}:{index + 1}"
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key = words[0]

        if section is None:
            if key == "MACRO":
                if macro_name is not None:
                    raise LefError(f"{where}: a second MACRO, one expected")
                macro_name = read_name(words, where, line)
                section = "MACRO"
            continue

        if section == "MACRO":
            if key == "END" and words[1:] == [macro_name]:
                section = None
            elif key == "SIZE":
                width, by, height = statement(words, 4, where, line)[1:]
                if by != "BY":
                    raise LefError(f"{where}: cannot read '{line.strip()}'")
                abstract.size = (number(width, where), number(height, where))
            elif key == "ORIGIN":
                # Pin positions are compared as written, which holds only with the origin at 0 0.
                x, y = statement(words, 3, where, line)[1:]
                if Decimal(number(x, where)) != 0 or Decimal(number(y, where)) != 0:
                    raise LefError(f"{where}: origin other than 0 0")
            elif key == "PIN":
                pin_name = read_name(words, where, line)
                if pin_name in abstract.pins:
                    raise LefError(f"{where}: pin {pin_name} appears twice")
                pin = Pin()
                section = "PIN"
            elif key == "OBS":
                section = "OBS"
            elif key not in MACRO_KEYS:
                raise LefError(f"{where}: unexpected '{line.strip()}' in MACRO {macro_name}")
            continue

        if section == "OBS":
            if words == ["END"]:
                section = "MACRO"
            continue

        if section == "PIN":
            if key == "END" and words[1:] == [pin_name]:
                if not pin.shapes:
                    raise LefError(f"{where}: pin {pin_name} has no shape")
                pin.shapes.sort(key=Shape.key)
                abstract.pins[pin_name] = pin
                section = "MACRO"
            elif key == "PORT" and len(words) == 1:
                layer = None
                section = "PORT"
            elif key == "DIRECTION":
                pin.direction = statement(words, 2, where, line)[1]
            elif key == "USE":
                pin.use = statement(words, 2, where, line)[1]
            elif key not in PIN_KEYS and not key.startswith("ANTENNA"):
                raise LefError(f"{where}: unexpected '{line.strip()}' in PIN {pin_name}")
            continue

        # inside a PORT
        if words == ["END"]:
            section = "PIN"
        elif key == "LAYER":
            layer = statement(words, 2, where, line)[1]
        elif key == "RECT":
            if layer is None:
                raise LefError(f"{where}: RECT before any LAYER in PIN {pin_name}")
            box = tuple(number(word, where) for word in statement(words, 5, where, line)[1:])
            pin.shapes.append(Shape(layer, box))
        else:
            raise LefError(f"{where}: cannot read '{line.strip()}' in a PORT of PIN {pin_name}")

    if macro_name is None:
        raise LefError(f"{lef.name}: no MACRO")
    if section is not None:
        raise LefError(f"{lef.name}: MACRO {macro_name} is not ended ({section} open)")
    if not abstract.size[0]:
        raise LefError(f"{lef.name}: MACRO {macro_name} has no SIZE")
    return macro_name, abstract


def reference_lines(abstract: Abstract) -> list[str]:
    lines = [f"size {abstract.size[0]} {abstract.size[1]}"]
    for name in sorted(abstract.pins):
        pin = abstract.pins[name]
        lines.append(f"pin {name} {pin.direction} {pin.use}")
        lines.extend(f"shape {name} {shape}" for shape in pin.shapes)
    return lines


def read_reference(path: Path) -> Abstract:
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}") from None

    abstract = Abstract()
    for index, line in enumerate(lines):
        where = f"{path.name}:{index + 1}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "size" and len(words) == 3:
            abstract.size = (number(words[1], where), number(words[2], where))
        elif words[0] == "pin" and len(words) == 4 and words[1] not in abstract.pins:
            abstract.pins[words[1]] = Pin(words[2], words[3])
        elif words[0] == "shape" and len(words) == 7 and words[1] in abstract.pins:
            box = tuple(number(word, where) for word in words[3:])
            abstract.pins[words[1]].shapes.append(Shape(words[2], box))
        else:
            raise LefError(f"{where}: cannot read '{line.strip()}'")
    if not abstract.size[0] or not abstract.pins:
        raise LefError(f"{path.name}: no size or no pins")
    for pin_name, pin in abstract.pins.items():
        if not pin.shapes:
            raise LefError(f"{path.name}: pin {pin_name} has no shape")
        pin.shapes.sort(key=Shape.key)
    return abstract


def compare(reference: Abstract, abstract: Abstract) -> list[str]:
    differences = []
    if tuple(map(Decimal, reference.size)) != tuple(map(Decimal, abstract.size)):
        differences.append(f"size: {' x '.join(reference.size)} in the reference, {' x '.join(abstract.size)} now")

    for name in sorted(reference.pins.keys() - abstract.pins.keys()):
        differences.append(f"missing pin {name}")
    for name in sorted(abstract.pins.keys() - reference.pins.keys()):
        differences.append(f"extra pin {name}")

    for name in sorted(reference.pins.keys() & abstract.pins.keys()):
        old, new = reference.pins[name], abstract.pins[name]
        if old.direction != new.direction:
            differences.append(f"pin {name}: direction {old.direction} in the reference, {new.direction} now")
        if old.use != new.use:
            differences.append(f"pin {name}: use {old.use} in the reference, {new.use} now")

        # Shapes are matched by value, so that 0 and 0.000 count as the same edge.
        old_keys = [shape.key() for shape in old.shapes]
        new_keys = [shape.key() for shape in new.shapes]
        gone = [shape for shape in old.shapes if shape.key() not in new_keys]
        added = [shape for shape in new.shapes if shape.key() not in old_keys]
        if len(gone) == 1 and len(added) == 1:
            differences.append(f"pin {name}: {gone[0]} in the reference, {added[0]} now")
            continue
        differences.extend(f"pin {name}: {shape} in the reference, gone now" for shape in gone)
        differences.extend(f"pin {name}: {shape} new, not in the reference" for shape in added)
        if not gone and not added and len(old_keys) != len(new_keys):
            differences.append(f"pin {name}: {len(old_keys)} shapes in the reference, {len(new_keys)} now")
    return differences


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", action="store_true", help="write REFERENCE from LEF instead of comparing")
    parser.add_argument("--source", help="what the LEF is, for the reference's header")
    parser.add_argument("reference", type=Path)
    parser.add_argument("lef", type=Path)
    arguments = parser.parse_args()

    try:
        macro_name, abstract = read_lef(arguments.lef)
        shapes = sum(len(pin.shapes) for pin in abstract.pins.values())
        outline = " x ".join(abstract.size)

        if arguments.write:
            source = arguments.lef.name + (f" ({arguments.source})" if arguments.source else "")
            header = f"# generated by {GENERATOR} from {source}; do not edit by hand"
            arguments.reference.write_text("\n".join([header] + reference_lines(abstract)) + "\n")
            print(f"wrote {arguments.reference}: {macro_name} {outline} um, {len(abstract.pins)} pins, {shapes} shapes")
            return 0

        reference = read_reference(arguments.reference)
    except (LefError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    differences = compare(reference, abstract)
    for difference in differences:
        print(difference)
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"FAIL {arguments.lef}: {count} from {arguments.reference}")
        return 1
    print(f"PASS {arguments.lef}: {macro_name} keeps the outline ({outline} um) and all {len(abstract.pins)} pins "
          f"({shapes} shapes) of {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
