#!/usr/bin/env python3
"""Nets whose connections or wiring differ between a released DEF and a changed one."""

import argparse
import re
import sys


def read_nets(path):
    """Each regular net's entry, split into its connections and its wiring."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        body = " ".join(entry.split())
        cut = body.find(" + ")
        pins = body[:cut] if cut >= 0 else body
        wiring = body[cut:] if cut >= 0 else ""
        use = re.search(r"\+ USE (\S+)", wiring)
        wiring = re.sub(r"\+ USE \S+ ?", "", wiring).strip()
        nets[match.group(1)] = (" ".join(sorted(re.findall(r"\( \S+ \S+ \)", pins))), wiring,
                                use.group(1) if use else "")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release")
    parser.add_argument("changed")
    parser.add_argument("--report", help="file that the list is also written to")
    parser.add_argument("--expect", help="the change's report, whose 'nets rerouted' list is compared")
    arguments = parser.parse_args()
    try:
        before = read_nets(arguments.release)
        after = read_nets(arguments.changed)
    except (OSError, ValueError) as error:
        sys.exit(f"rerouted_nets: {error}")

    lines = []
    rows = []
    for name in sorted(set(before) | set(after)):
        if name not in before:
            rows.append((name, "new"))
        elif name not in after:
            rows.append((name, "removed"))
        elif before[name][0] != after[name][0]:
            rows.append((name, "connections and wiring" if before[name][1] != after[name][1] else "connections"))
        elif before[name][1] != after[name][1]:
            rows.append((name, "wiring only"))
        elif before[name][2] != after[name][2]:
            rows.append((name, f"use only, {before[name][2]} to {after[name][2]}"))
    wired = [name for name, kind in rows if not kind.startswith("use")]
    lines.append(f"{len(rows)} nets differ ({len(before)} in the release, {len(after)} changed), "
                 f"{len(wired)} of them in connections or wiring")
    lines += [f"  {name}: {kind}" for name, kind in rows]

    status = 0
    if arguments.expect:
        stated = []
        with open(arguments.expect) as stream:
            listing = False
            for line in stream:
                if line.startswith("nets rerouted:"):
                    listing = True
                elif listing and line.startswith("  "):
                    stated.append(line.strip())
                elif listing:
                    listing = False
        if not stated:
            lines.append(f"FAIL: no 'nets rerouted' list in {arguments.expect}")
            status = 1
        found = {name for name, _ in rows}
        extra = sorted(found - set(stated))
        missing = sorted(set(stated) - found)
        lines.append(f"the change's report names {len(stated)}; beyond it: {', '.join(extra) or 'none'}; "
                     f"named but unchanged: {', '.join(missing) or 'none'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
