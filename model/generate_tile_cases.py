#!/usr/bin/env python3
"""Write the rotation tile testbench's case files into tests/tile_cases/."""

import copy
import dataclasses
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from baffin_model import (  # noqa: E402
    CELL_COUNT, CHANNELS, Arithmetic, WrapError, pack_factor, zero_factor,
)
from generate_cases import FULL_SCALE, Scene  # noqa: E402

CASE_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "tile_cases"
GENERATOR = "model/generate_tile_cases.py"

# Schedule, as in the Baffin-DOA specification
SPACING_SLOTS = 6
READOUT_SPACING_SLOTS = 5
PACKET_SLOTS = 12
WORDS_PER_TILE = 5

# Record kinds
HEADER = 0
EPOCH = 1
WAVE = 2
EAST_IN = 3
EAST_OUT = 4
WEST_IN = 5
WEST_OUT = 6
WORD = 7

RESIDUAL_MASK = (1 << 20) - 1


def record(kind, aux, value):
    return f"{kind:x}{aux & 0xFFF:03x}{value & ((1 << 64) - 1):016x}"


def residual(element):
    real, imaginary = element
    return (real & RESIDUAL_MASK) | ((imaginary & RESIDUAL_MASK) << 20)


def tag(cell, exponent=4, slot=0, first=False, readout=False):
    return cell | ((exponent - 4) << 7) | (slot << 10) | (int(first) << 14) | (int(readout) << 15)


@dataclasses.dataclass
class Epoch:
    slots: int                  # issue slots offered after the release
    reset_cycles: int = 4       # length of the reset that starts the epoch
    reset_at: int = 0           # cycle after the release of the next reset, 0 for the last epoch
    load: float = 1.0           # chance that a slot issues a wave
    readouts: float = 0.15      # chance that a wave is a readout
    clears: float = 0.03        # chance that a cell is cleared before its next update
    cells: int = 8              # cells in turn
    samples: str = "scenes"     # scenes, random or edges


class CellState:
    def __init__(self, rng):
        self.initialized = False
        self.factor = zero_factor()
        self.shift = rng.choice((0, 0, 1, 2, 3))
        self.scene = Scene(rng, rng.randint(1, 3), peak=0.9 / (1 << self.shift))
        self.last_slot = None


class TileCase:
    def __init__(self, name, tile, seed, epochs):
        self.name = name
        self.tile = tile
        self.rng = random.Random(seed)
        self.epochs = epochs
        self.arithmetic = Arithmetic(strict=True)
        self.lines = []
        self.waves = 0
        self.updates = 0

    # Samples
    def edge_samples(self, cell):
        rng = self.rng
        large = 23000 >> cell.shift
        half = 16384 >> cell.shift
        pick = rng.randrange(8)
        if pick == 0:
            return [(0, 0)] * CHANNELS
        if pick == 1:
            return [(rng.choice((-1, 0, 1)), rng.choice((-1, 0, 1))) for _ in range(CHANNELS)]
        if pick == 2:
            return [(-half, 0)] + [(rng.randint(-half, half - 1), rng.randint(-half, half - 1))
                                   for _ in range(CHANNELS - 1)]
        if pick == 3:
            return [(0, rng.choice((-large, large)))] * CHANNELS
        if pick == 4:
            return [(-large, -large)] * CHANNELS
        if pick == 5:
            return [(rng.randint(-large, large), 0) for _ in range(CHANNELS)]
        if pick == 6:
            return [(FULL_SCALE >> cell.shift, 0)] + [(0, 0)] * (CHANNELS - 1)
        return self.random_samples(cell)

    def random_samples(self, cell):
        bound = 23000 >> cell.shift
        return [(self.rng.randint(-bound, bound), self.rng.randint(-bound, bound)) for _ in range(CHANNELS)]

    def samples(self, epoch, cell):
        if epoch.samples == "edges":
            return self.edge_samples(cell)
        if epoch.samples == "random":
            return self.random_samples(cell)
        return cell.scene.samples()

    # One update through all eight rows, kept only if no word wraps
    def update(self, epoch, cell, exponent, first):
        for _ in range(50):
            parts = self.samples(epoch, cell)
            residual_in = [(self.arithmetic.convert_sample(real, cell.shift),
                            self.arithmetic.convert_sample(imaginary, cell.shift)) for real, imaginary in parts]
            factor = zero_factor() if first else copy.deepcopy(cell.factor)
            rows = []
            try:
                for row in range(CHANNELS):
                    diagonal, elements = factor[row]
                    diagonal, elements, residual_out = self.arithmetic.update_row(
                        diagonal, elements, residual_in, exponent, first)
                    factor[row] = (diagonal, elements)
                    rows.append((residual_in, residual_out))
                    residual_in = residual_out
            except WrapError:
                continue
            cell.factor = factor
            return rows
        raise RuntimeError(f"{self.name}: no update without a wrap")

    # Waves of one epoch
    def epoch(self, epoch):
        rng = self.rng
        numbers = rng.sample(range(CELL_COUNT), epoch.cells - 2) + [0, CELL_COUNT - 1]
        cells = {number: CellState(rng) for number in numbers}
        last_readout = None
        self.lines.append(record(EPOCH, epoch.reset_cycles, epoch.reset_at))
        slot_limit = epoch.slots
        if epoch.reset_at:
            slot_limit = min(slot_limit, (epoch.reset_at + 9) // 10)
        for slot in range(slot_limit):
            if rng.random() >= epoch.load:
                continue
            ready = [number for number, cell in cells.items()
                     if cell.last_slot is None or slot - cell.last_slot >= SPACING_SLOTS]
            if not ready:
                continue
            number = rng.choice(ready)
            cell = cells[number]
            readout = (rng.random() < epoch.readouts
                       and (last_readout is None or slot - last_readout >= READOUT_SPACING_SLOTS))
            if not readout and cell.initialized and rng.random() < epoch.clears:
                cell.initialized = False
            exponent = rng.randint(4, 10)
            cell.last_slot = slot
            first = not cell.initialized
            if readout:
                last_readout = slot
                wave_tag = tag(number, exponent, rng.randrange(PACKET_SLOTS), first, True)
                self.lines.append(record(WAVE, 0, (slot << 16) | wave_tag))
                self.waves += 1
                continue
            rows = self.update(epoch, cell, exponent, first)
            cell.initialized = True
            self.lines.append(record(WAVE, 0, (slot << 16) | tag(number, exponent, 0, first)))
            self.waves += 1
            self.updates += 1
            self.row_records(rows[self.tile], EAST_IN, EAST_OUT)
            self.row_records(rows[CHANNELS - 1 - self.tile], WEST_IN, WEST_OUT)
            words = pack_factor(cell.factor)[WORDS_PER_TILE * self.tile:WORDS_PER_TILE * (self.tile + 1)]
            for index, word in enumerate(words):
                self.lines.append(record(WORD, index, word))

    def row_records(self, row, kind_in, kind_out):
        residual_in, residual_out = row
        for index, element in enumerate(residual_in):
            self.lines.append(record(kind_in, index, residual(element)))
        for index, element in enumerate(residual_out):
            self.lines.append(record(kind_out, index, residual(element)))

    def write(self, directory):
        for epoch in self.epochs:
            self.epoch(epoch)
        lines = [f"// Generated by {GENERATOR} from the reference model; do not edit",
                 record(HEADER, self.tile, len(self.lines))] + self.lines
        (directory / f"{self.name}.hex").write_text("\n".join(lines) + "\n")


def reset_epochs(rng, count, slots):
    """Short epochs cut by resets at random points, some before any wave."""
    epochs = []
    for index in range(count):
        reset_at = rng.choice((rng.randint(1, 12), rng.randint(40, 10 * slots), rng.randint(300, 10 * slots)))
        epochs.append(Epoch(slots=slots, reset_cycles=rng.randint(4, 9), reset_at=reset_at,
                            load=rng.choice((1.0, 0.7)), cells=rng.randint(6, 10)))
    epochs.append(Epoch(slots=slots, reset_cycles=rng.randint(4, 9), load=0.8))
    return epochs


def cases():
    rng = random.Random(2001)
    built = []
    for tile in range(4):
        built.append(TileCase(f"load_tile{tile}", tile, 2010 + tile,
                              [Epoch(slots=220, reset_cycles=6, readouts=0.12, cells=9)]))
    for tile in range(4):
        built.append(TileCase(f"reset_tile{tile}", tile, 2020 + tile, reset_epochs(rng, 10, 60)))
    built.append(TileCase("sparse_tile1", 1, 2031,
                          [Epoch(slots=160, reset_cycles=5, load=0.3, readouts=0.3, clears=0.1, cells=6)]))
    built.append(TileCase("edges_tile2", 2, 2032,
                          [Epoch(slots=180, reset_cycles=4, samples="edges", clears=0.1, cells=7)]))
    built.append(TileCase("edges_tile0", 0, 2033,
                          [Epoch(slots=140, reset_cycles=4, reset_at=1600, samples="random", cells=6, readouts=0.25),
                           Epoch(slots=140, reset_cycles=7, samples="edges", cells=12)]))
    built.append(TileCase("edges_tile3", 3, 2034,
                          [Epoch(slots=180, reset_cycles=8, samples="edges", clears=0.1, cells=6)]))
    return built


README = f"""Rotation tile cases
===================

Every file here is generated by ``{GENERATOR}`` from the reference model and
must not be edited by hand. Run ``python3 {GENERATOR}`` from the project root
after any change to the model or to the case list. The streams come from fixed
seeds, so the files change only when the model or the generator does.

A case drives one tile, whose position is in the header. Each line that is not
a comment holds one record of 20 hexadecimal digits for ``$readmemh``: the kind
in bits 79:76, a small field in bits 75:64 and a value in bits 63:0.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Kind
     - Small field
     - Value
   * - 0 header
     - tile position
     - number of records that follow
   * - 1 epoch
     - reset cycles
     - cycle after the release at which the next reset starts, 0 for the last
   * - 2 wave
     - zero
     - issue slot after the release in bits 47:16, row tag in bits 15:0
   * - 3, 4
     - element number
     - residual element into and out of the eastward row
   * - 5, 6
     - element number
     - residual element into and out of the westward row
   * - 7
     - word number
     - factor word that the update writes

Records 3 to 7 follow the wave that they belong to. A readout wave has none.
Every cell of an epoch starts without a factor, as it does after a reset. The
model runs in its strict mode, so no internal word of any case wraps.
"""


def main(directory=CASE_DIRECTORY):
    directory.mkdir(parents=True, exist_ok=True)
    for case in cases():
        case.write(directory)
        print(f"{case.name:14s} tile {case.tile}  {case.waves:4d} waves  {case.updates:4d} updates")
    (directory / "README.rst").write_text(README)


if __name__ == "__main__":
    main(pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else CASE_DIRECTORY)
