#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs.

    stamp.py STAMP [--set NAME=VALUE ...] FILE ...

STAMP is rewritten only when the hashes of the files or the settings change,
so make reruns a stage for new content and not for new dates.
"""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(path: Path) -> str:
    sha = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("files", nargs="*", type=Path)
    arguments = parser.parse_intermixed_args()

    lines = []
    for setting in sorted(arguments.set):
        lines.append(f"setting {setting}")
    for path in sorted(set(arguments.files)):
        if not path.is_file():
            print(f"stamp.py: {path} is missing", file=sys.stderr)
            return 1
        lines.append(f"{digest(path)}  {path}")
    text = "\n".join(lines) + "\n"

    if arguments.stamp.is_file() and arguments.stamp.read_text() == text:
        return 0
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = arguments.stamp.with_suffix(".new")
    temporary.write_text(text)
    temporary.replace(arguments.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
