#!/usr/bin/env python3
"""Last edge at which a tile's state changes after each wave's tag reaches tile 0, from a VCD of the top's bench."""

import argparse
import bisect
import re
import sys

TILE_INPUT = re.compile(r"\.dut\.u_tile\d\.(eastward_in_\w+|westward_in_\w+|factor_read_data|rst_n|tile_index|test_mode|"
                        r"scan_en|scan_in|clk)$")
TILE_SIGNAL = re.compile(r"\.dut\.u_tile\d\.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    arguments = parser.parse_args()

    names = {}
    scope = []
    with open(arguments.vcd) as stream:
        for line in stream:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                words = line.split()
                names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            elif line.startswith("$enddefinitions"):
                break

        def code_of(suffix):
            for code, aliases in names.items():
                if any(alias.endswith(suffix) for alias in aliases):
                    return code
            print(f"FAIL: {arguments.vcd} has no {suffix}")
            sys.exit(1)

        clock = code_of(".dut.clk")
        tag = code_of(".dut.u_tile0.eastward_in_tag_valid")

        # The tiles' inputs and the frame counter change without a wave
        skipped = {clock}
        for code, aliases in names.items():
            if any(TILE_INPUT.search(alias) or alias.endswith("phase_q") for alias in aliases):
                skipped.add(code)
        watched = {code for code, aliases in names.items() if any(TILE_SIGNAL.search(a) for a in aliases)} - skipped

        time = 0
        edges = []
        tags = []
        last = []
        values = {}
        for line in stream:
            line = line.strip()
            if not line:
                continue
            if line[0] == "#":
                time = int(line[1:])
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            if code == clock and value == "1":
                edges.append(time)
            if code == tag and value == "1":
                tags.append(time)
                last.append((time, ""))
            if code in watched and tags and values.get(code) != value:
                last[-1] = (time, names[code][0])
            values[code] = value

    if not tags:
        print(f"FAIL: no tag reached tile 0 in {arguments.vcd}")
        return 1
    longest = 0
    for start, (end, name) in zip(tags, last):
        first = bisect.bisect_left(edges, start)
        final = bisect.bisect_left(edges, end)
        longest = max(longest, final - first)
        print(f"tag at edge {first}: last change at edge {final}, {final - first} edges later ({name})")
    print(f"longest: {longest} edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
