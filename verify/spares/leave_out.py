#!/usr/bin/env python3
"""Copy of a DEF with one spare group's components left out, for the spare-cell check's self-test."""

import re
import sys
from pathlib import Path


def leave_out(text: str, group: int) -> str:
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    entries = text[start:end].split(";")
    header, body = entries[0], entries[1:]
    pattern = re.compile(rf"^\s*- spare_{group:02d}_\w+ ")
    kept = [entry for entry in body if not pattern.match(entry)]
    removed = len(body) - len(kept)
    if not removed:
        raise ValueError(f"no component of spare group {group:02d}")
    count = int(re.match(r"\nCOMPONENTS (\d+)", header).group(1))
    header = re.sub(r"^\nCOMPONENTS \d+", f"\nCOMPONENTS {count - removed}", header)
    return text[:start] + ";".join([header] + kept) + text[end:]


if __name__ == "__main__":
    source, group, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    Path(target).write_text(leave_out(Path(source).read_text(), group))
