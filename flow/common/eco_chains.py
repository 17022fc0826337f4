#!/usr/bin/env python3
"""Scan chain report of a changed layout: the release's chains with the flops that the change stitched in."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\S+?)\s*\)")
PASSING = ("sg13g2_buf_", "sg13g2_dlygate")


def read_netlist(path):
    """Scan data input of every flop, as the flop or port that drives it through buffers and delay cells."""
    text = open(path).read()
    driver = {}
    flops = {}
    passing = {}
    for master, name, body in INSTANCE.findall(text):
        name = name.replace("\\", "")
        pins = {pin: net.replace("\\", "") for pin, net in PIN.findall(body)}
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                driver[pins[pin]] = name
        if master.startswith("sg13g2_sdf"):
            flops[name] = pins.get("SCD")
        elif master.startswith(PASSING):
            passing[name] = pins.get("A")
    source = {}
    for flop, net in flops.items():
        seen = 0
        while net in driver and driver[net] in passing and seen < 64:
            net = passing[driver[net]]
            seen += 1
        source[flop] = driver.get(net, net)
    return source


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release", help="scan chain report of the release: 'CHAIN FLOP' a line, in shift order")
    parser.add_argument("netlist", help="netlist of the changed layout")
    parser.add_argument("output")
    arguments = parser.parse_args()

    chains = {}
    with open(arguments.release) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0].isdigit():
                chains.setdefault(int(words[0]), []).append(words[1].replace("\\", ""))
    if not chains:
        sys.exit(f"eco_chains: no chains in {arguments.release}")
    source = read_netlist(arguments.netlist)
    known = {flop for flops in chains.values() for flop in flops}

    lines = []
    added = []
    for chain, flops in sorted(chains.items()):
        order = [flops[0]]
        for before, flop in zip(flops, flops[1:]):
            if flop not in source:
                sys.exit(f"eco_chains: {flop} of chain {chain} is not a scan flop of {arguments.netlist}")
            stitched = []
            link = source[flop]
            while link != before:
                if link not in source or link in known or link in stitched:
                    sys.exit(f"eco_chains: chain {chain} is broken ahead of {flop}, at {link}")
                stitched.insert(0, link)
                link = source[link]
            order += stitched + [flop]
            added += [(chain, name, before) for name in stitched]
        lines += [f"{chain} {flop}" for flop in order]

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for chain, name, before in added:
        print(f"chain {chain}: {name} after {before}, {sum(1 for line in lines if line.startswith(f'{chain} '))} flops")
    if not added:
        print("chains unchanged")


if __name__ == "__main__":
    main()
