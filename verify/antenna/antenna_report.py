#!/usr/bin/env python3
"""Counts the markers of an antenna deck's KLayout report (.lyrdb).

Every marker is a gate whose antenna ratio breaks the deck's rule. The check
passes only when the report parses, names at least one rule, and holds no
marker. A missing or unreadable report fails.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the deck's .lyrdb report")
    parser.add_argument("--show", type=int, default=10, help="markers to list")
    args = parser.parse_args()
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL antenna: cannot read {args.report}: {error}")
        return 1
    rules = [c.findtext("name") for c in root.iter("category")]
    if not rules:
        print(f"FAIL antenna: {args.report} names no rule, so the deck did not run")
        return 1
    items = root.find("items")
    if items is None:
        print(f"FAIL antenna: {args.report} has no item list")
        return 1
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        ratios = {}
        for value in item.iter("value"):
            match = re.match(r"\[#(\w+)\] float: (\S+)", value.text or "")
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if not ratios:
            print(f"FAIL antenna: a marker of {rule} carries no ratio: unparsed report")
            return 1
        layer, worst = max(((k, v) for k, v in ratios.items() if k != "has_diode"),
                           key=lambda kv: kv[1])
        markers.append((worst, rule, layer, item.findtext("cell")))
    print(f"antenna: {len(rules)} rules, {len(markers)} markers in {args.report}")
    for worst, rule, layer, cell in sorted(markers, reverse=True)[:args.show]:
        print(f"  {rule:16s} {layer:10s} ratio {worst:8.1f}  in {cell}")
    if markers:
        print(f"FAIL antenna: {len(markers)} markers, "
              f"largest ratio {max(markers)[0]:.1f}")
        return 1
    print("PASS antenna: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
