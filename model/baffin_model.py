"""Bit-exact reference model of Baffin-DOA at its snapshot and result ports."""

import pathlib
import re

# Word formats
WORD_BITS = 20
FRACTION_BITS = 13
COMPENSATED_BITS = 23
SAMPLE_BITS = 16
ELEMENT_BITS = 16
ELEMENT_FRACTION_BITS = 10
DIAGONAL_MAX = (1 << 19) - 1
NOISE_MASK = (1 << 20) - 1

# Geometry
CHANNELS = 8
CELL_COUNT = 96
TILES = 4
WORDS_PER_TILE = 5
PACKET_WORDS = 21

# Packets
PACKET_SNAPSHOT = 1
PACKET_CONFIGURATION = 2
PACKET_READOUT = 3
REGISTER_EXPONENT = 0
REGISTER_NOISE = 1
REGISTER_CLEAR = 2
REGISTER_INPUT_SHIFT = 3
SNAPSHOT_BEATS = 5
RESET_EXPONENT = 6
COUNTER_MAX = 0xFFFF
COUNTER_MODE_BIT = 16
DATA_MASK = (1 << 64) - 1


PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "baffin_pkg.sv"


def package_micro_rotations(package=PACKAGE):
    """The engine size that the RTL is built with, so that both always agree."""
    found = re.search(r"MICRO_ROTATIONS\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise ValueError(f"no MICRO_ROTATIONS in {package}")
    return int(found.group(1))


MICRO_ROTATIONS = package_micro_rotations()


class WrapError(ArithmeticError):
    pass


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Arithmetic:
    """The datapath of one rotation tile, one function per step."""

    def __init__(self, micro_rotations=MICRO_ROTATIONS, strict=True):
        self.micro_rotations = micro_rotations
        self.strict = strict

    def fit(self, value, bits, what):
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        if low <= value <= high:
            return value
        if self.strict:
            raise WrapError(f"{what} word {value} wraps in {bits} bits")
        return signed(value, bits)

    def word(self, value, what):
        return self.fit(value, WORD_BITS, what)

    # Sample conversion
    def convert_sample(self, part, shift):
        return clamp((part << shift) >> 2, -(1 << 19), (1 << 19) - 1)

    # Operand stage
    def unpack_diagonal(self, diagonal):
        return diagonal

    def unpack_element_part(self, part):
        return part * 8

    def scale(self, value, exponent):
        return self.word(value - (value >> exponent), "scaled")

    # Quadrant pre-rotation of unit A
    def pre_rotate(self, real, imaginary):
        if real >= 0:
            return real, imaginary, False
        return self.word(-real, "pre-rotated"), self.word(-imaginary, "pre-rotated"), True

    def negate(self, real, imaginary):
        return self.word(-real, "negated"), self.word(-imaginary, "negated")

    # CORDIC stage
    def cordic_stage(self, a, b, stage, direction):
        if direction:
            a_next = a + (b >> stage)
            b_next = b - (a >> stage)
        else:
            a_next = a - (b >> stage)
            b_next = b + (a >> stage)
        return self.word(a_next, "CORDIC"), self.word(b_next, "CORDIC")

    def vector(self, a, b):
        directions = []
        for stage in range(self.micro_rotations):
            direction = 1 if b >= 0 else 0
            directions.append(direction)
            a, b = self.cordic_stage(a, b, stage, direction)
        return a, b, directions

    def rotate(self, a, b, directions):
        for stage, direction in enumerate(directions):
            a, b = self.cordic_stage(a, b, stage, direction)
        return a, b

    # Gain compensation
    def compensate(self, value):
        u = value * 8
        c = ((u >> 1) + (u >> 3) - (u >> 6) - (u >> 9)
             - (u >> 13) - (u >> 14) + (u >> 16))
        return self.fit(c, COMPENSATED_BITS, "compensated")

    # Write-back conversions
    def to_word(self, compensated):
        return self.word(compensated >> 3, "residual")

    def to_diagonal(self, compensated):
        return clamp((compensated + 4) >> 3, 0, DIAGONAL_MAX)

    def to_element_part(self, compensated):
        return clamp((compensated + 32) >> 6, -(1 << 15), (1 << 15) - 1)

    # One row of the rank-one update
    def update_row(self, diagonal, elements, residual, exponent, first):
        """Rotate one stored row against the residual x_r .. x_7.

        Returns the new diagonal, the new off-diagonal elements and the
        residual x_(r+1) .. x_7 for the next row.
        """
        if first:
            diagonal = 0
            elements = [(0, 0)] * len(elements)
        scaled_diagonal = self.scale(self.unpack_diagonal(diagonal), exponent)
        scaled_elements = [
            (self.scale(self.unpack_element_part(real), exponent),
             self.scale(self.unpack_element_part(imaginary), exponent))
            for real, imaginary in elements
        ]

        # Boundary
        real, imaginary, flipped = self.pre_rotate(*residual[0])
        magnitude, _, directions_a = self.vector(real, imaginary)
        magnitude = self.to_word(self.compensate(magnitude))
        new_diagonal, _, directions_b = self.vector(scaled_diagonal, magnitude)
        new_diagonal = self.to_diagonal(self.compensate(new_diagonal))

        # Internal operations
        new_elements = []
        next_residual = []
        for (element_real, element_imaginary), sample in zip(scaled_elements, residual[1:]):
            if flipped:
                sample = self.negate(*sample)
            rotated_real, rotated_imaginary = self.rotate(*sample, directions_a)
            rotated_real = self.to_word(self.compensate(rotated_real))
            rotated_imaginary = self.to_word(self.compensate(rotated_imaginary))
            real_a, real_b = self.rotate(element_real, rotated_real, directions_b)
            imaginary_a, imaginary_b = self.rotate(element_imaginary, rotated_imaginary, directions_b)
            new_elements.append((self.to_element_part(self.compensate(real_a)),
                                 self.to_element_part(self.compensate(imaginary_a))))
            next_residual.append((self.to_word(self.compensate(real_b)),
                                  self.to_word(self.compensate(imaginary_b))))
        return new_diagonal, new_elements, next_residual

    def update_cell(self, factor, words, exponent, first):
        """Update a factor (list of rows) in place with a snapshot of CORDIC words."""
        residual = list(words)
        for row in range(CHANNELS):
            diagonal, elements = factor[row]
            diagonal, elements, residual = self.update_row(
                diagonal, elements, residual, exponent, first)
            factor[row] = (diagonal, elements)


def zero_factor():
    return [(0, [(0, 0)] * (CHANNELS - 1 - row)) for row in range(CHANNELS)]


def unpack_snapshot(beats):
    """Samples (real, imaginary) of channels 0 to 7 from the four data beats."""
    samples = []
    for beat in beats:
        for half in range(2):
            real = signed(beat >> (32 * half), SAMPLE_BITS)
            imaginary = signed(beat >> (32 * half + 16), SAMPLE_BITS)
            samples.append((real, imaginary))
    return samples


def pack_snapshot(samples):
    beats = []
    for beat in range(4):
        word = 0
        for half in range(2):
            real, imaginary = samples[2 * beat + half]
            word |= ((real & 0xFFFF) | ((imaginary & 0xFFFF) << 16)) << (32 * half)
        beats.append(word)
    return beats


def header(packet_type, cell=0, register=0, value=0):
    return ((packet_type & 0xF) << 60) | ((register & 0xF) << 56) \
        | ((cell & 0xFF) << 48) | (value & 0xFFFFFFFF)


def pack_factor(factor):
    """The 20 factor words in result order, beat 1 + 5t + w = word w of tile t."""
    words = []
    for tile in range(TILES):
        for row in (tile, CHANNELS - 1 - tile):
            diagonal, elements = factor[row]
            halves = [diagonal & 0xFFFFF]
            halves += [(real & 0xFFFF) | ((imaginary & 0xFFFF) << 16)
                       for real, imaginary in elements]
            if len(halves) % 2:
                halves.append(0)
            for low, high in zip(halves[0::2], halves[1::2]):
                words.append(low | (high << 32))
    return words


def source_count(factor, noise, shift):
    threshold = noise << shift
    return sum(1 for diagonal, _ in factor if diagonal > threshold)


class Cell:
    def __init__(self):
        self.initialized = False
        self.shift = 0
        self.factor = zero_factor()


class BaffinModel:
    """Packets in, result beats out, in arrival order and without timing."""

    def __init__(self, micro_rotations=MICRO_ROTATIONS, strict=True):
        self.arithmetic = Arithmetic(micro_rotations, strict)
        self.reset()

    def reset(self):
        self.exponent = RESET_EXPONENT
        self.noise = 0
        self.dropped = 0
        # 0 saturates the dropped-packet counter, 1 wraps it
        self.counter_mode = 0
        self.cells = [Cell() for _ in range(CELL_COUNT)]
        self.results = []
        # After reset every beat is ignored, uncounted, up to the first header.
        self.state = "hunt"
        self.packet = []

    # Receiver
    def beat(self, first, last, data):
        data &= DATA_MASK
        if first:
            # Count the cut packet before the new one, so a readout that cuts
            # a packet reports the drop. A packet already being discarded was
            # counted when it went bad and is not counted again.
            if self.state == "open":
                self.drop()
            self.packet = [data]
            self.state = "open"
            self.check_header(last)
            return
        if self.state == "hunt":
            return
        if self.state == "idle":
            self.drop()
            self.state = "idle" if last else "discard"
            return
        if self.state == "discard":
            if last:
                self.state = "idle"
            return
        self.packet.append(data)
        if len(self.packet) < SNAPSHOT_BEATS:
            if last:
                self.drop()
                self.state = "idle"
            return
        if last:
            self.state = "idle"
            self.snapshot(self.packet)
        else:
            self.drop()
            self.state = "discard"

    def check_header(self, last):
        word = self.packet[0]
        packet_type = (word >> 60) & 0xF
        register = (word >> 56) & 0xF
        cell = (word >> 48) & 0xFF
        value = word & 0xFFFFFFFF
        if packet_type == PACKET_SNAPSHOT:
            valid = cell < CELL_COUNT and not last
        elif packet_type == PACKET_READOUT:
            valid = cell < CELL_COUNT and last
        elif packet_type == PACKET_CONFIGURATION:
            # The register and cell fields are checked only where the
            # interface gives them a meaning.
            valid = last and register <= REGISTER_INPUT_SHIFT
            if register == REGISTER_EXPONENT:
                valid = valid and 4 <= (value & 0xF) <= 10
            if register in (REGISTER_CLEAR, REGISTER_INPUT_SHIFT):
                valid = valid and cell < CELL_COUNT
        else:
            valid = False

        if not valid:
            self.drop()
            self.state = "idle" if last else "discard"
            return
        if packet_type == PACKET_SNAPSHOT:
            return
        self.state = "idle"
        if packet_type == PACKET_CONFIGURATION:
            self.configure(register, cell, value)
        else:
            self.readout(cell)

    def drop(self):
        if self.counter_mode:
            self.dropped = (self.dropped + 1) & COUNTER_MAX
        else:
            self.dropped = min(self.dropped + 1, COUNTER_MAX)

    # Configuration
    # Value bits outside each register's fields are ignored.
    def configure(self, register, cell, value):
        if register == REGISTER_EXPONENT:
            self.exponent = value & 0xF
            self.counter_mode = (value >> COUNTER_MODE_BIT) & 1
        elif register == REGISTER_NOISE:
            self.noise = value & NOISE_MASK
        elif register == REGISTER_CLEAR:
            self.cells[cell].initialized = False
        else:
            self.cells[cell].shift = value & 0x7
            self.cells[cell].initialized = False

    # Update
    def snapshot(self, packet):
        cell = self.cells[(packet[0] >> 48) & 0xFF]
        words = [(self.arithmetic.convert_sample(real, cell.shift),
                  self.arithmetic.convert_sample(imaginary, cell.shift))
                 for real, imaginary in unpack_snapshot(packet[1:])]
        first = not cell.initialized
        if first:
            cell.factor = zero_factor()
        self.arithmetic.update_cell(cell.factor, words, self.exponent, first)
        cell.initialized = True

    # Readout
    def readout(self, number):
        cell = self.cells[number]
        if cell.initialized:
            words = pack_factor(cell.factor)
            count = source_count(cell.factor, self.noise, cell.shift)
        else:
            words = [0] * (PACKET_WORDS - 1)
            count = 0
        first_word = (PACKET_READOUT << 60) | (number << 48) | (count << 44) \
            | (cell.shift << 40) | (int(cell.initialized) << 36) | self.dropped
        beats = [first_word] + words
        for index, word in enumerate(beats):
            self.results.append((index == PACKET_WORDS - 1, word))

    # Whole packets
    def send(self, beats):
        for first, last, data in beats:
            self.beat(first, last, data)

    def take_results(self):
        results = self.results
        self.results = []
        return results


def single_beat(word):
    return [(True, True, word)]


def snapshot_packet(cell, samples):
    beats = [header(PACKET_SNAPSHOT, cell)] + pack_snapshot(samples)
    return [(index == 0, index == SNAPSHOT_BEATS - 1, word) for index, word in enumerate(beats)]


def configuration_packet(register, value=0, cell=0):
    return single_beat(header(PACKET_CONFIGURATION, cell, register, value))


def readout_packet(cell):
    return single_beat(header(PACKET_READOUT, cell))


def factor_values(factor):
    """The factor as complex numbers (rows of Python complex), in real units."""
    rows = []
    for row, (diagonal, elements) in enumerate(factor):
        values = [0j] * CHANNELS
        values[row] = diagonal / (1 << FRACTION_BITS)
        for offset, (real, imaginary) in enumerate(elements):
            values[row + 1 + offset] = complex(real, imaginary) / (1 << ELEMENT_FRACTION_BITS)
        rows.append(values)
    return rows
