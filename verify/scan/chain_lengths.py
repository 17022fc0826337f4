#!/usr/bin/env python3
"""Chain lengths from the flow's scan reports, as a memory file for the testbench."""

import argparse
import collections
import re
import sys


# tile report: 'chain N: M flops', then the flops
def tile_lengths(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return [lengths[chain] for chain in sorted(lengths)]


# top report: 'N FLOP' for each flop of the top's own chains
def top_lengths(path):
    counts = collections.Counter()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0].isdigit():
                counts[int(words[0])] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", required=True, help="scan report of the tile")
    parser.add_argument("--top", help="scan report of the top")
    parser.add_argument("--tiles", type=int, default=4)
    parser.add_argument("--chains", type=int, required=True, help="chains of the design checked")
    parser.add_argument("output")
    arguments = parser.parse_args()

    tile = tile_lengths(arguments.tile)
    if not tile:
        sys.exit(f"chain_lengths: no chains in {arguments.tile}")
    lengths = tile
    if arguments.top:
        # chain 4t+c of the top runs through chain c of tile t
        lengths = tile * arguments.tiles
        own = top_lengths(arguments.top)
        for chain in range(len(lengths), arguments.chains):
            if chain not in own:
                sys.exit(f"chain_lengths: no chain {chain} in {arguments.top}")
            lengths.append(own[chain])
    if len(lengths) != arguments.chains:
        sys.exit(f"chain_lengths: {len(lengths)} chains in the reports, {arguments.chains} expected")

    with open(arguments.output, "w") as stream:
        for length in lengths:
            stream.write(f"{length:x}\n")
    print("chain lengths: " + " ".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
