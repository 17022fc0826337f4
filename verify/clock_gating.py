#!/usr/bin/env python3
"""Share of flip-flops whose clock comes through a clock gate."""

import argparse
import collections
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
GATE_OUTPUT = "GCLK"
FLOP = re.compile(r"sg13g2_s?df")
BUFFER = re.compile(r"sg13g2_(buf|clkbuf|dlygate)")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)")

STATEMENT = re.compile(r"(?:[^;\\]|\\\S+\s)+;", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;\s*$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def read_output_pins(lef_paths):
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def read_module(path, top):
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"clock_gating: no module {top} in {path}")
    body = text[start.end():text.find("endmodule", start.end())]

    instances = []
    aliases = []
    for statement in STATEMENT.findall(body):
        assign = ASSIGN.match(statement)
        if assign:
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) not in ("input", "output", "wire", "inout", "module"):
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(instance.group(3))}
            instances.append((instance.group(1), net_name(instance.group(2)), pins))
    return instances, aliases


def count_flops(netlist, top, outputs):
    """Flops of a module, those behind a gate, ungated flops by group, gate count and block instances."""
    instances, aliases = read_module(netlist, top)

    # an assign joins two names of one net
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    for left, right in aliases:
        parent[find(left)] = find(right)

    drivers = {}
    for cell, name, pins in instances:
        for pin in outputs.get(cell, ()):
            if pin in pins and pins[pin]:
                drivers[find(pins[pin])] = (cell, name, pins)

    def gated(net):
        inversions = 0
        for _ in range(1000):
            driver = drivers.get(find(net))
            if driver is None:
                return False
            cell, _, pins = driver
            if cell == GATE_CELL:
                return inversions % 2 == 0
            if BUFFER.match(cell):
                net = pins.get("A", "")
            elif INVERTER.match(cell):
                net = pins.get("A", "")
                inversions += 1
            else:
                return False
        return False

    flops = 0
    gated_flops = 0
    ungated = collections.Counter()
    blocks = []
    for cell, name, pins in instances:
        if not FLOP.match(cell):
            blocks.append((cell, name, gated(pins.get("clk", ""))))
            continue
        flops += 1
        if gated(pins.get("CLK", "")):
            gated_flops += 1
        else:
            ungated[name.split(".")[0] if "." in name else "(top level)"] += 1
    gates = sum(1 for cell, _, _ in instances if cell == GATE_CELL)
    return flops, gated_flops, ungated, gates, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the output pins")
    parser.add_argument("--minimum", type=float, default=0.90)
    parser.add_argument("--list", type=int, default=10, help="groups of ungated flops to print")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="hardened block of the top, for the flat share")
    arguments = parser.parse_args()

    outputs = read_output_pins(arguments.lef)
    flops, gated_flops, ungated, gates, blocks = count_flops(arguments.netlist, arguments.top, outputs)

    if flops == 0:
        print(f"FAIL: no flip-flops found in {arguments.top} of {arguments.netlist}")
        return 1

    share = gated_flops / flops
    print(f"{arguments.top}: {gated_flops} of {flops} flops behind {gates} clock gates, {100 * share:.1f}%")
    for group, count in ungated.most_common(arguments.list):
        print(f"  ungated {count:5d}  {group}")

    # Flat share: a block's flop is gated behind its own gate or behind a gate on the block's clk pin
    flat_flops, flat_gated = flops, gated_flops
    for block in arguments.block:
        module, _, path = block.partition("=")
        block_flops, block_gated, _, _, _ = count_flops(path, module, outputs)
        placed = [(name, pin_gated) for cell, name, pin_gated in blocks if cell == module]
        if not placed or block_flops == 0:
            print(f"FAIL: no flops of {module} from {path} in {arguments.top}")
            return 1
        for name, pin_gated in placed:
            flat_flops += block_flops
            flat_gated += block_flops if pin_gated else block_gated
        behind = sum(1 for _, pin_gated in placed if pin_gated)
        print(f"  {len(placed)} x {module}: {block_gated} of {block_flops} flops behind its own gates, "
              f"clk behind a gate of {arguments.top} on {behind}")
    if arguments.block:
        print(f"flat: {flat_gated} of {flat_flops} flops behind a clock gate, {100 * flat_gated / flat_flops:.1f}%")

    if share < arguments.minimum:
        print(f"FAIL: {100 * share:.1f}% is below {100 * arguments.minimum:.0f}%")
        return 1
    print(f"PASS: at least {100 * arguments.minimum:.0f}% gated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
