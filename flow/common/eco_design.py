#!/usr/bin/env python3
"""Design description of a changed design, whose patched sources lie in a build folder."""

import argparse
import filecmp
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="the release's design.json")
    parser.add_argument("--sources", required=True, help="folder of the patched copies, relative to the project")
    parser.add_argument("--plusargs", help="file with the bench's runs, one a line, in place of the release's")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)

    # A file that a patch changed is named by its copy, and every other file stays the release's own
    def moved(path):
        copy = os.path.join(arguments.sources, path)
        if os.path.isfile(copy) and not filecmp.cmp(copy, path, shallow=False):
            return copy
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])

    if arguments.plusargs:
        with open(arguments.plusargs) as stream:
            runs = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
        released = design["bench"]["plusargs"]
        if len(runs) != len(released):
            sys.exit(f"eco_design: {len(runs)} runs in {arguments.plusargs}, the release has {len(released)}")
        # every released run stays, with its own arguments first
        for run, old in zip(runs, released):
            if run.split()[: len(old.split())] != old.split():
                sys.exit(f"eco_design: run '{run}' does not start with the release's '{old}'")
        design["bench"]["plusargs"] = runs

    with open(arguments.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    changed = [path for path in design["files"] + design["bench"]["files"] if path.startswith(arguments.sources)]
    print(f"design: {len(changed)} patched files, {len(design['bench']['plusargs'])} runs")


if __name__ == "__main__":
    main()
