#!/usr/bin/env python3
"""A metal-only change must leave every layer below Metal1 of the released GDS as it was, fill included."""

import argparse
import hashlib
import sys
import time
from pathlib import Path

import klayout.db as kdb

# Metal1 to TopMetal2, their vias, Passiv and TEXT, in every datatype
BACK_END = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133, 9, 63}
SHOWN = 2


def digest(path: Path) -> str:
    md5 = hashlib.md5()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            md5.update(block)
    return md5.hexdigest()


def read_top(path: Path, name: str) -> tuple[kdb.Layout, kdb.Cell]:
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ValueError(f"cannot read {path}: {error}") from None
    top = layout.cell(name)
    if top is None:
        raise ValueError(f"no cell {name} in {path}")
    return layout, top


def base_layers(layout: kdb.Layout, top: kdb.Cell) -> dict[tuple[int, int], int]:
    """(layer, datatype) of every front-end layer with shapes under the top cell."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in BACK_END and not top.bbox(index).empty():
            found[(info.layer, info.datatype)] = index
    return found


def box_text(box: kdb.DBox) -> str:
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", type=Path, required=True, help="the released GDS")
    parser.add_argument("--release-md5", required=True, help="MD5 digest of the released GDS")
    parser.add_argument("--changed", type=Path, required=True, help="GDS after the metal-only change")
    parser.add_argument("--top", required=True, help="top cell in both files")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.monotonic()

    for path in (arguments.release, arguments.changed):
        if not path.is_file():
            print(f"FAIL base layers: {path} is missing")
            return 1
    found = digest(arguments.release)
    if found != arguments.release_md5.strip().lower():
        print(f"FAIL base layers: {arguments.release} has MD5 {found}, not the release's {arguments.release_md5}")
        return 1

    try:
        release, release_top = read_top(arguments.release, arguments.top)
        changed, changed_top = read_top(arguments.changed, arguments.top)
    except ValueError as error:
        print(f"FAIL base layers: {error}")
        return 1
    if abs(release.dbu - changed.dbu) > 1e-12:
        print(f"FAIL base layers: database units differ ({release.dbu} against {changed.dbu})")
        return 1
    dbu = release.dbu

    before = base_layers(release, release_top)
    after = base_layers(changed, changed_top)
    if not before and not after:
        print(f"FAIL base layers: no layer below Metal1 under {arguments.top} in either file")
        return 1

    # Deep mode keeps the hierarchy, which lets a top with a million instances compare in about a minute
    store = kdb.DeepShapeStore()
    store.threads = arguments.threads
    print(f"base layers: {arguments.changed} against release {arguments.release} (MD5 {found}), top {arguments.top}")
    print(f"  {'layer':>7s} {'release':>10s} {'changed':>10s} {'xor um2':>12s}")
    differences = []
    equal = 0
    for key in sorted(set(before) | set(after)):
        name = f"{key[0]}/{key[1]}"
        old = kdb.Region(release_top.begin_shapes_rec(before[key]), store) if key in before else kdb.Region()
        new = kdb.Region(changed_top.begin_shapes_rec(after[key]), store) if key in after else kdb.Region()
        xor = old ^ new
        area = xor.area() * dbu * dbu
        print(f"  {name:>7s} {old.count():10d} {new.count():10d} {area:12.4f}")
        if key not in before or key not in after:
            side = "release" if key in before else "changed"
            differences.append(f"{name} only in the {side} file, {area:.4f} um2")
        elif not xor.is_empty():
            boxes = []
            for polygon in xor.each():
                boxes.append(box_text(polygon.bbox().to_dtype(dbu)))
                if len(boxes) == SHOWN:
                    break
            differences.append(f"{name} xor {area:.4f} um2 at {' '.join(boxes)}")
        else:
            equal += 1

    print(f"  {len(before.keys() | after.keys())} layers compared in {time.monotonic() - start:.1f} s")
    if differences:
        print(f"FAIL base layers: {'; '.join(differences)}")
        return 1
    print(f"PASS base layers: {equal} layers equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
