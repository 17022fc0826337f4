#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check, with outputs removed and open pins tied low."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+(?:\\\S+|[A-Za-z_]\w*)\s*\()(.*?)\);", re.M | re.S)


def remove_output(header_ports, body, port):
    if port not in header_ports:
        sys.exit(f"netlist_copy: {port} is no port")
    header_ports.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
    if count != 1:
        sys.exit(f"netlist_copy: no output declaration of {port}")
    return body


def tie_low(body, ties):
    tied = 0

    def replace(match):
        nonlocal tied
        cell = match.group(2)
        connections = match.group(4)
        for pattern, pin in ties:
            if fnmatch.fnmatch(cell, pattern) and not re.search(r"\." + pin + r"\s*\(", connections):
                connections = f".{pin}(1'b0),\n    " + connections
                tied += 1
        return match.group(1) + cell + match.group(3) + connections + ");"

    return INSTANCE.sub(replace, body), tied


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--tie-low", action="append", default=[], metavar="CELL_PATTERN:PIN")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()

    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"netlist_copy: no module {arguments.top} in {arguments.netlist}")
    module_end = text.find("endmodule", header.end())
    body = text[header.end():module_end]
    ports = [name.strip() for name in header.group(1).split(",")]

    for port in arguments.remove_output:
        body = remove_output(ports, body, port)

    ties = [tuple(tie.split(":")) for tie in arguments.tie_low]
    body, tied = tie_low(body, ties)
    if ties:
        print(f"netlist_copy: {tied} open pins tied low")

    new_header = f"module {arguments.top} (" + ",\n    ".join(ports) + ");"
    with open(arguments.output, "w") as stream:
        stream.write(text[:header.start()] + new_header + body + text[module_end:])


if __name__ == "__main__":
    main()
