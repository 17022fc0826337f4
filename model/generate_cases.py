#!/usr/bin/env python3
"""Write the testbench's stimulus and expected-result files into tests/cases/."""

import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from baffin_model import (  # noqa: E402
    BaffinModel, CELL_COUNT, PACKET_CONFIGURATION, PACKET_READOUT, PACKET_SNAPSHOT,
    REGISTER_CLEAR, REGISTER_EXPONENT, REGISTER_INPUT_SHIFT, REGISTER_NOISE,
    configuration_packet, header, pack_snapshot, readout_packet, snapshot_packet,
)

CASE_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE = 32767
MOST_NEGATIVE = -32768


class Case:
    """A beat stream fed through a strict model as it is built."""

    def __init__(self, name):
        self.name = name
        self.model = BaffinModel(strict=True)
        self.beats = []

    def send(self, beats):
        self.beats += beats
        self.model.send(beats)

    def snapshot(self, cell, samples):
        self.send(snapshot_packet(cell, samples))

    def readout(self, cell):
        self.send(readout_packet(cell))

    def exponent(self, value):
        self.send(configuration_packet(REGISTER_EXPONENT, value))

    def noise(self, value):
        self.send(configuration_packet(REGISTER_NOISE, value))

    def clear(self, cell):
        self.send(configuration_packet(REGISTER_CLEAR, cell=cell))

    def input_shift(self, cell, shift):
        self.send(configuration_packet(REGISTER_INPUT_SHIFT, shift, cell))

    def write(self, directory):
        stimulus = [(int(first) << 65) | (int(last) << 64) | data for first, last, data in self.beats]
        results = [(int(last) << 64) | data for last, data in self.model.results]
        for suffix, entries in ((".stim", stimulus), (".expect", results)):
            lines = [f"{len(entries):017x}"] + [f"{entry:017x}" for entry in entries]
            (directory / (self.name + suffix)).write_text("\n".join(lines) + "\n")
        return len(stimulus), len(results)


# Samples
def quantize(value):
    return max(MOST_NEGATIVE, min(FULL_SCALE, round(value * 32768)))


def to_samples(values):
    return [(quantize(value.real), quantize(value.imag)) for value in values]


class Scene:
    """Plane waves on a half-wavelength array plus complex white noise."""

    def __init__(self, rng, sources, peak=0.9, noise=0.01):
        self.rng = rng
        self.angles = [rng.uniform(-60.0, 60.0) for _ in range(sources)]
        weights = [rng.uniform(0.3, 1.0) for _ in range(sources)]
        self.amplitudes = [peak * weight / sum(weights) for weight in weights]
        self.noise = noise

    def samples(self):
        values = [0j] * 8
        for angle, amplitude in zip(self.angles, self.amplitudes):
            phase = self.rng.uniform(0.0, 2 * math.pi)
            step = math.pi * math.sin(math.radians(angle))
            for channel in range(8):
                values[channel] += amplitude * cmath.exp(1j * (phase + step * channel))
        values = [value + complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
                  for value in values]
        return to_samples(values)


def constant(real, imaginary):
    return [(real, imaginary)] * 8


def random_full_scale(rng):
    return [(rng.randint(MOST_NEGATIVE, FULL_SCALE), rng.randint(MOST_NEGATIVE, FULL_SCALE))
            for _ in range(8)]


def round_robin(case, scenes, rounds, cells=None):
    cells = cells if cells is not None else range(len(scenes))
    for _ in range(rounds):
        for cell, scene in zip(cells, scenes):
            case.snapshot(cell, scene.samples())


def scenes_for(rng, count, peak=0.9):
    return [Scene(rng, rng.randint(1, 3), peak) for _ in range(count)]


# Cases
def workload():
    rng = random.Random(1001)
    case = Case("workload")
    case.exponent(6)
    case.noise(2048)
    round_robin(case, scenes_for(rng, 48), 13)
    for cell in range(48):
        case.readout(cell)
    return case


def quarter():
    rng = random.Random(1002)
    case = Case("quarter")
    case.exponent(7)
    round_robin(case, scenes_for(rng, 8), 12)
    for cell in range(8):
        case.readout(cell)
    return case


def idle():
    case = Case("idle")
    case.exponent(8)
    case.noise(4096)
    case.readout(5)
    case.readout(90)
    return case


def cells():
    # Updating only the cells of one parity and reading out all 96 shows a
    # cell that takes another's state through one wrong bit of its number.
    rng = random.Random(1011)
    case = Case("cells")
    scenes = scenes_for(rng, 8)
    odd = [cell for cell in range(CELL_COUNT) if bin(cell).count("1") % 2]
    even = [cell for cell in range(CELL_COUNT) if not bin(cell).count("1") % 2]
    for index, cell in enumerate(odd):
        case.snapshot(cell, scenes[index % 8].samples())
    case.input_shift(odd[7], 1)
    for cell in range(CELL_COUNT):
        case.readout(cell)
    for cell in odd:
        case.clear(cell)
    for index, cell in enumerate(even):
        case.snapshot(cell, scenes[index % 8].samples())
    case.input_shift(even[7], 1)
    for cell in range(CELL_COUNT):
        case.readout(cell)
    return case


def spacing(cells, seed):
    rng = random.Random(seed)
    case = Case(f"spacing{cells}")
    scenes = scenes_for(rng, cells)
    round_robin(case, scenes, 24 if cells == 1 else 120 // cells)
    for cell in range(cells):
        case.readout(cell)
    return case


def readouts():
    rng = random.Random(1005)
    case = Case("readouts")
    scenes = scenes_for(rng, 40)

    # The stream's cells are scattered over the whole range, so that the
    # burst below tells every cell's state apart from every other's.
    cells = sorted(rng.sample(range(CELL_COUNT), 40))
    for index in range(320):
        slot = index % 40
        case.snapshot(cells[slot], scenes[slot].samples())
        if index % 8 == 7:
            case.readout(cells[(index // 8 * 7) % 40])
    case.input_shift(cells[5], 2)
    for cell in range(CELL_COUNT):
        case.readout(cell)

    # Readouts between short snapshot bursts
    tail = scenes_for(rng, 8)
    case.readout(40)
    for burst, length in enumerate((8, 8, 8, 4)):
        for index in range(length):
            case.snapshot(40 + index, tail[index].samples())
        case.readout(41 + burst)
    return case


def errors():
    rng = random.Random(1006)
    case = Case("errors")
    scenes = {cell: Scene(rng, 2) for cell in (0, 24, 25, 30, 41)}
    body = pack_snapshot(scenes[0].samples())

    def update(cell):
        case.snapshot(cell, scenes[cell].samples())

    def bad_snapshot(cell, length, last_at):
        words = [header(PACKET_SNAPSHOT, cell)] + (body * 2)[:length - 1]
        case.send([(index == 0, index == last_at, word) for index, word in enumerate(words)])

    for cell in (0, 24, 25):
        update(cell)

    # Bad types and registers
    case.send([(True, True, header(0, 0))])
    case.send([(True, False, header(4, 24))] + [(False, index == 3, word) for index, word in enumerate(body)])
    case.send([(True, True, header(15, 25))])
    case.send([(True, True, header(PACKET_CONFIGURATION, 0, 4, 7))])
    case.readout(0)
    update(24)

    # Bad lengths
    bad_snapshot(24, 3, 2)
    update(0)
    bad_snapshot(25, 6, 5)
    case.send([(True, False, header(PACKET_CONFIGURATION, 0, REGISTER_EXPONENT, 5)),
               (False, True, 0)])
    case.send([(True, False, header(PACKET_READOUT, 24)), (False, True, 0)])
    case.readout(24)
    update(25)

    # Cells out of range
    for cell in (96, 102, 127):
        case.send(snapshot_packet(cell, scenes[0].samples()))
        case.readout(cell)
        case.clear(cell)
        case.input_shift(cell, 2)
    case.readout(25)

    # Exponents out of range
    case.exponent(3)
    case.exponent(11)
    update(0)
    update(24)

    # Beats outside a packet
    case.send([(False, True, 0x1234)])
    case.send([(False, False, 0x1), (False, False, 0x2), (False, True, 0x3)])
    update(25)

    # Header while a packet is open
    case.send([(True, False, header(PACKET_SNAPSHOT, 24)), (False, False, body[0])])
    update(25)
    case.send([(True, False, header(PACKET_SNAPSHOT, 0))] + [(False, False, word) for word in body[:3]])
    case.readout(0)
    case.send([(True, False, header(4, 0)), (False, False, 0)])
    update(24)
    for cell in (0, 24, 25):
        case.readout(cell)

    # Reserved header bits are ignored
    reserved = snapshot_packet(25, scenes[25].samples())
    reserved[0] = (True, False, reserved[0][2] | (0xBEEF << 32))
    case.send(reserved)
    case.readout(25)

    # Never updated, and cleared
    case.readout(60)
    update(30)
    update(30)
    case.clear(30)
    case.readout(30)
    update(30)
    case.readout(30)

    # Input shift with weak returns
    weak = Scene(rng, 2, peak=0.15, noise=0.003)
    case.input_shift(40, 3)
    for _ in range(6):
        case.snapshot(40, weak.samples())
    case.readout(40)

    # Noise estimate against a readout in both orders
    for _ in range(8):
        update(41)
    diagonals = sorted(diagonal for diagonal, _ in case.model.cells[41].factor)
    assert len(set(diagonals)) == 8
    six_above = (diagonals[1] + diagonals[2]) // 2
    three_above = (diagonals[4] + diagonals[5]) // 2
    case.noise(six_above)
    case.readout(41)
    case.noise(three_above)
    case.readout(41)
    case.noise(six_above)
    case.readout(40)

    # A new exponent before every snapshot, so that the rows in flight in a
    # tile at once carry different exponents
    mixed = [50, 51, 52, 53, 54, 55, 56, 57]
    mixed_scenes = {cell: Scene(rng, 2) for cell in mixed}
    for index in range(40):
        case.exponent(4 + index % 7)
        cell = mixed[index % 8]
        case.snapshot(cell, mixed_scenes[cell].samples())
    for cell in mixed:
        case.readout(cell)
    return case


def arithmetic():
    rng = random.Random(1007)
    case = Case("arithmetic")

    # Zero snapshots
    for _ in range(3):
        case.snapshot(0, constant(0, 0))
    case.readout(0)

    # Full scale in every quadrant
    quadrants = [(FULL_SCALE, FULL_SCALE), (MOST_NEGATIVE, FULL_SCALE),
                 (MOST_NEGATIVE, MOST_NEGATIVE), (FULL_SCALE, MOST_NEGATIVE)]
    for _ in range(5):
        for cell, (real, imaginary) in enumerate(quadrants, start=1):
            case.snapshot(cell, constant(real, imaginary))
    for _ in range(2):
        for cell in range(5, 7):
            for real, imaginary in quadrants:
                case.snapshot(cell, constant(real, imaginary))
    case.snapshot(0, constant(MOST_NEGATIVE, MOST_NEGATIVE))
    for cell in range(7):
        case.readout(cell)

    # Exponent 4, fully correlated full-scale channels
    def steered(angle, magnitude, phase):
        step = math.pi * math.sin(math.radians(angle))
        return to_samples([magnitude * cmath.exp(1j * (phase + step * channel)) for channel in range(8)])

    case.exponent(4)
    # Shift 3 takes this cell beyond the operating range on purpose, so the
    # off-diagonal write-back saturates while no CORDIC word wraps.
    case.input_shift(12, 3)
    streams = {
        8: lambda: constant(FULL_SCALE, FULL_SCALE),
        9: lambda: constant(MOST_NEGATIVE, FULL_SCALE),
        10: lambda: steered(25.0, 1.0, rng.uniform(0, 2 * math.pi)),
        11: lambda: [(300, -200)] + constant(FULL_SCALE, FULL_SCALE)[1:],
        12: lambda: constant(FULL_SCALE, FULL_SCALE),
    }
    for index in range(40):
        for cell, stream in streams.items():
            case.snapshot(cell, stream())
        if index == 19:
            case.readout(8)
    for cell in streams:
        case.readout(cell)

    # Exponent 10, 300 updates
    case.exponent(10)
    streams = {
        20: lambda: constant(FULL_SCALE, FULL_SCALE),
        21: lambda: constant(MOST_NEGATIVE, MOST_NEGATIVE),
        22: lambda: steered(0.0, 1.414, rng.uniform(0, 2 * math.pi)),
        23: lambda: random_full_scale(rng),
        24: lambda: random_full_scale(rng),
        25: lambda: steered(-40.0, 1.0, rng.uniform(0, 2 * math.pi)),
    }
    for index in range(300):
        for cell, stream in streams.items():
            case.snapshot(cell, stream())
        if index % 100 == 99:
            case.readout(20 + index // 100)
    for cell in streams:
        case.readout(cell)
    return case


def reset_before():
    rng = random.Random(1008)
    case = Case("reset_before")
    case.exponent(5)
    scenes = scenes_for(rng, 16)
    for index in range(160):
        cell = index % 16
        case.snapshot(cell, scenes[cell].samples())
        if index % 10 == 9:
            case.readout(index // 10)
    return case


def reset_after():
    rng = random.Random(1009)
    case = Case("reset_after")
    case.exponent(9)
    cells = [0, 1, 2, 3, 20, 21, 22, 23]
    round_robin(case, scenes_for(rng, 8), 6, cells)
    for cell in cells + [4, 5, 6, 7]:
        case.readout(cell)
    return case


def backpressure():
    rng = random.Random(1010)
    case = Case("backpressure")
    scenes = scenes_for(rng, 12)
    round_robin(case, scenes, 5)
    for cell in list(range(12)) * 2:
        case.readout(cell)

    # more traffic behind the waiting readouts, so the input queue fills
    round_robin(case, scenes, 8)
    for cell in range(12):
        case.readout(cell)
    return case


README = """\
Test cases
==========

Every file here is generated by ``model/generate_cases.py`` from the reference
model and must not be edited by hand. Run ``python3 model/generate_cases.py``
from the project root after any change to the model or to the case list. The
streams are built from fixed seeds, so the files change only when the model or
the generator does.

Each case is a pair of files that ``$readmemh`` reads directly. Every line
holds one entry of 17 hexadecimal digits, with no comments and no addresses.
Entry 0 of either file is the number of entries that follow it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - File
     - Bits
     - Content
   * - ``NAME.stim``
     - 65, 64, 63:0
     - One snapshot port beat per entry: ``snapshot_first``,
       ``snapshot_last`` and ``snapshot_data``. Bits 67:66 are zero.
   * - ``NAME.expect``
     - 64, 63:0
     - One result beat per entry: ``result_last`` and ``result_data``.

The stimulus is the exact beat sequence offered to the snapshot port, and the
testbench alone decides its timing. The expected file holds every result
packet of the case in order. The model runs in its strict mode, so no internal
word of any case wraps.
"""


def main(directory=CASE_DIRECTORY):
    directory.mkdir(parents=True, exist_ok=True)
    cases = [workload, quarter, idle]
    cases += [lambda cells=cells, seed=seed: spacing(cells, seed)
              for cells, seed in ((6, 1106), (8, 1108), (16, 1116), (1, 1101))]
    cases += [readouts, cells, errors, arithmetic, reset_before, reset_after, backpressure]
    for build in cases:
        case = build()
        beats_in, beats_out = case.write(directory)
        print(f"{case.name:14s} {beats_in:6d} beats in {beats_out:6d} beats out"
              f"  dropped {case.model.dropped}")
    (directory / "README.rst").write_text(README)


if __name__ == "__main__":
    main(pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else CASE_DIRECTORY)
