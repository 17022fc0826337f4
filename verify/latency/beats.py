#!/usr/bin/env python3
"""Write the latency bench's beats: a snapshot of cell 5 and its readout, then readouts of cells 0 to 23."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from generate_cases import Scene  # noqa: E402
from generate_scan_cases import readout_packet, snapshot_packet  # noqa: E402


def main(path):
    rng = random.Random(5)
    beats = snapshot_packet(5, Scene(rng, 2).samples()) + readout_packet(5)
    for cell in range(24):
        beats += readout_packet(cell)
    entries = [(int(first) << 65) | (int(last) << 64) | data for first, last, data in beats]
    pathlib.Path(path).write_text("".join(f"{entry:017x}\n" for entry in entries))


if __name__ == "__main__":
    main(sys.argv[1])
