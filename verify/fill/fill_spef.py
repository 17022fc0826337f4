#!/usr/bin/env python3
"""Corner parasitics of one level with its fill, after the plain extraction of the same session is matched
against sign-off's parasitics."""

import argparse
import re
import sys
from pathlib import Path

NOMINAL_UNIT = "*C_UNIT 1 PF"
# Totals are written with six or more digits, so equal extractions agree far below this
TOLERANCE_FF = 0.001


class Failure(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text()
    if "*D_NET" not in text:
        raise Failure(f"{path} holds no net")
    return text


def net_totals(text, path):
    """Total capacitance of every net in fF, by name."""
    unit = re.search(r"^\*C_UNIT ([\d.eE+-]+) (PF|FF)$", text, re.M)
    if not unit:
        raise Failure(f"{path} has no readable *C_UNIT line")
    scale = float(unit.group(1)) * (1000.0 if unit.group(2) == "PF" else 1.0)
    header = text[:text.index("*D_NET")]
    names = dict(re.findall(r"^(\*\d+) (\S+)$", header[header.find("*NAME_MAP"):], re.M))
    totals = {}
    for key, value in re.findall(r"^\*D_NET (\S+) (\S+)", text, re.M):
        totals[names.get(key, key).replace("\\", "")] = float(value) * scale
    return totals


def at_corner(text, scale, path):
    if text.count(NOMINAL_UNIT) != 1:
        raise Failure(f"{path} does not hold '{NOMINAL_UNIT}' exactly once")
    return text.replace(NOMINAL_UNIT, f"*C_UNIT {scale} PF", 1)


def without_date(text):
    return re.sub(r"^\*DATE .*$", "", text, count=1, flags=re.M)


def is_clock(name):
    return re.search(r"(^|_)clk|clknet|clock", name) is not None


def compare(mine, theirs, corner, shown):
    """Plain extraction against sign-off's, net by net. Returns the failures."""
    failures = []
    missing = sorted(set(theirs) - set(mine))
    extra = sorted(set(mine) - set(theirs))
    if missing or extra:
        failures.append(f"{corner}: {len(missing)} of sign-off's nets not extracted ({missing[:3]}), "
                        f"{len(extra)} nets sign-off has not ({extra[:3]})")
    common = set(mine) & set(theirs)
    worst = max(common, key=lambda name: abs(mine[name] - theirs[name]), default=None)
    if worst is None:
        failures.append(f"{corner}: no net in common with sign-off")
        return failures
    difference = abs(mine[worst] - theirs[worst])
    print(f"{corner}: {len(common)} nets against sign-off, largest difference {difference:.4f} fF ({worst})")
    for name in shown:
        if name not in common:
            failures.append(f"{corner}: net {name} is not in both extractions")
            continue
        print(f"  {name}: {mine[name]:.3f} fF, sign-off {theirs[name]:.3f} fF")
    if difference > TOLERANCE_FF:
        failures.append(f"{corner}: {worst} is {mine[worst]:.4f} fF here and {theirs[worst]:.4f} fF at sign-off")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--plain", type=Path, required=True, help="plain extraction of the session, nominal")
    parser.add_argument("--fill", type=Path, required=True, help="the same with the fill, nominal")
    parser.add_argument("--corners", nargs="+", required=True, help="CORNER:SCALE:SIGNOFF_SPEF")
    parser.add_argument("--out", type=Path, required=True, help="folder of the corner files LEVEL_CORNER.spef")
    parser.add_argument("--show", nargs="*", default=[], help="nets to print")
    parser.add_argument("--clock-nets", type=int, default=10, help="clock nets to list by added capacitance")
    args = parser.parse_args()

    failures = []
    try:
        plain = read_text(args.plain)
        fill = read_text(args.fill)

        # Plain extraction against sign-off
        corners = []
        for entry in args.corners:
            corner, scale, signoff = entry.split(":", 2)
            theirs = read_text(Path(signoff))
            mine = at_corner(plain, scale, args.plain)
            reference = net_totals(theirs, signoff)
            largest = max(reference, key=reference.get)
            failures += compare(net_totals(mine, args.plain), reference, corner, args.show + [largest])
            same = without_date(mine) == without_date(theirs)
            print(f"{corner}: the file is {'identical to' if same else 'not the same text as'} sign-off's "
                  "apart from its date")
            corners.append((corner, scale))

        # Added capacitance, nominal
        before = net_totals(plain, args.plain)
        after = net_totals(fill, args.fill)
        if set(before) != set(after):
            failures.append(f"the fill extraction has {len(after)} nets and the plain one {len(before)}")
        common = [name for name in before if name in after]
        added = {name: after[name] - before[name] for name in common}
        total = sum(before[name] for name in common)
        shares = [added[name] / before[name] for name in common if before[name] > 0]
        print(f"{args.level}: fill adds {sum(added.values()) / 1000:.3f} pF to {total / 1000:.3f} pF "
              f"(+{100 * sum(added.values()) / total:.1f}%, mean per net +{100 * sum(shares) / len(shares):.1f}%), "
              "nominal")
        clocks = sorted((name for name in common if is_clock(name)), key=lambda name: -added[name])
        clock_before = sum(before[name] for name in clocks)
        clock_added = sum(added[name] for name in clocks)
        if clocks:
            print(f"{args.level}: {len(clocks)} clock nets gain {clock_added:.1f} fF on {clock_before:.1f} fF "
                  f"(+{100 * clock_added / clock_before:.1f}%), most:")
        for name in clocks[:args.clock_nets]:
            print(f"  {name}: {before[name]:.3f} -> {after[name]:.3f} fF (+{added[name]:.3f})")
        if sum(added.values()) <= 0:
            failures.append("the fill adds no capacitance, so the extraction did not see it")

        # Corner files
        args.out.mkdir(parents=True, exist_ok=True)
        for corner, scale in corners if not failures else []:
            path = args.out / f"{args.level}_{corner}.spef"
            path.write_text(at_corner(fill, scale, args.fill))
            print(f"{args.level}: {path} written, capacitance times {scale}")
    except Failure as failure:
        failures.append(str(failure))

    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
