#!/usr/bin/env python3
"""Order scan flops for stitching: nearest next flop, with a penalty for leaving a flop's clock group.

Reads lines 'name x y group' (um) and writes the names in chain order. From the flop nearest to the start point, each
step takes the nearest flop left in the same clock group, unless a flop of another group is nearer by more than the
penalty. A hop between clock groups crosses two branches of the clock tree and so needs hold repair far more often.
"""

import argparse
import math
import sys
from collections import defaultdict

CELL = 50.0  # um, grid for the nearest search


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flops", help="file of 'name x y group' lines")
    parser.add_argument("order", help="file to write the names to, in chain order")
    parser.add_argument("--start", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--penalty", type=float, required=True, help="um added to a hop that leaves the group")
    arguments = parser.parse_args()

    names, points, groups = [], [], []
    with open(arguments.flops) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 4:
                print(f"scan_order.py: {arguments.flops}:{number}: cannot read '{line.strip()}'", file=sys.stderr)
                return 1
            names.append(words[0])
            points.append((float(words[1]), float(words[2])))
            groups.append(words[3])
    if not names:
        print(f"scan_order.py: {arguments.flops} lists no flops", file=sys.stderr)
        return 1

    grid: dict[tuple[int, int], set[int]] = defaultdict(set)
    members: dict[str, set[int]] = defaultdict(set)
    for index, (x, y) in enumerate(points):
        grid[(int(x // CELL), int(y // CELL))].add(index)
        members[groups[index]].add(index)

    def distance(a: tuple[float, float], b: tuple[float, float]) -> float:
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def nearest_any(at: tuple[float, float]) -> int:
        cx, cy = int(at[0] // CELL), int(at[1] // CELL)
        best, best_distance = -1, math.inf
        ring = 0
        while True:
            for gx in range(cx - ring, cx + ring + 1):
                for gy in range(cy - ring, cy + ring + 1):
                    if max(abs(gx - cx), abs(gy - cy)) != ring:
                        continue
                    for index in grid.get((gx, gy), ()):
                        d = distance(at, points[index])
                        if d < best_distance:
                            best, best_distance = index, d
            # every flop outside this ring lies at least ring * CELL away
            if best >= 0 and best_distance <= ring * CELL:
                return best
            ring += 1

    def take(index: int) -> None:
        x, y = points[index]
        grid[(int(x // CELL), int(y // CELL))].discard(index)
        members[groups[index]].discard(index)

    current = nearest_any(tuple(arguments.start))
    order = [current]
    take(current)
    for _ in range(len(names) - 1):
        here = points[current]
        same = min(members[groups[current]], key=lambda index: distance(here, points[index]), default=-1)
        other = nearest_any(here)
        if same >= 0 and distance(here, points[same]) <= distance(here, points[other]) + arguments.penalty:
            current = same
        else:
            current = other
        order.append(current)
        take(current)

    with open(arguments.order, "w") as target:
        target.write("".join(f"{names[index]}\n" for index in order))
    hops = sum(1 for a, b in zip(order, order[1:]) if groups[a] != groups[b])
    length = sum(distance(points[a], points[b]) for a, b in zip(order, order[1:]))
    print(f"scan_order.py: {len(order)} flops, {hops} hops between clock groups, {length / 1000:.1f} mm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
