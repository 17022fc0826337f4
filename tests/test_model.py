"""Checks of the reference model: the mathematics, the packet rules and the case files."""

import cmath
import math
import pathlib
import random
import sys

import numpy
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import baffin_model as bm  # noqa: E402
import generate_cases  # noqa: E402
from baffin_model import (  # noqa: E402
    BaffinModel, WrapError, configuration_packet, header, readout_packet, snapshot_packet,
)

CORDIC_LSB = 2.0 ** -13
ELEMENT_LSB = 2.0 ** -10


# Helpers
def plane_waves(rng, sources=2, peak=0.8, noise=0.05):
    angles = [rng.uniform(-60, 60) for _ in range(sources)]
    amplitudes = [peak / sources] * sources
    while True:
        values = [complex(rng.gauss(0, noise), rng.gauss(0, noise)) for _ in range(8)]
        for angle, amplitude in zip(angles, amplitudes):
            phase = rng.uniform(0, 2 * math.pi)
            step = math.pi * math.sin(math.radians(angle))
            for channel in range(8):
                values[channel] += amplitude * cmath.exp(1j * (phase + step * channel))
        yield generate_cases.to_samples(values)


def uniform_samples(rng, amplitude=0.5):
    while True:
        yield [(round(rng.uniform(-amplitude, amplitude) * 32768),
                round(rng.uniform(-amplitude, amplitude) * 32768)) for _ in range(8)]


def as_vector(samples, shift=0):
    return numpy.array([complex(real, imaginary) * 2.0 ** shift / 32768 for real, imaginary in samples])


def factor_matrix(model, cell):
    return numpy.array(bm.factor_values(model.cells[cell].factor))


def run_stream(stream, exponent, updates, cell=7):
    model = BaffinModel()
    model.send(configuration_packet(bm.REGISTER_EXPONENT, exponent))
    beta = 1 - 2.0 ** -exponent
    covariance = numpy.zeros((8, 8), dtype=complex)
    for _ in range(updates):
        samples = next(stream)
        model.send(snapshot_packet(cell, samples))
        x = as_vector(samples)
        covariance = beta ** 2 * covariance + numpy.outer(x.conj(), x)
    return model, factor_matrix(model, cell), covariance


def element_budget(exponent, micro_rotations=16):
    """Error budget of one factor element in real units.

    The truncating shift in r - (r >>> k) leaves a dead band of 2^k CORDIC
    LSBs, in which a positive part stops decaying. On top of it every update
    adds about one CORDIC LSB per micro-rotation and half an element LSB at
    write-back. These behave as independent errors, so forgetting sums them
    over its memory of 1 / (1 - beta^2) updates in power.
    """
    beta = 1 - 2.0 ** -exponent
    per_update = micro_rotations * CORDIC_LSB + ELEMENT_LSB / 2
    return 2.0 ** exponent * CORDIC_LSB + per_update / math.sqrt(1 - beta ** 2)


def covariance_budget(factor, exponent):
    delta = element_budget(exponent)
    column = math.sqrt(8) * numpy.sqrt((numpy.abs(factor) ** 2).sum(axis=0)).max()
    return 2 * delta * column + 8 * delta ** 2


def packet_beats(results):
    packets = [results[index:index + bm.PACKET_WORDS] for index in range(0, len(results), bm.PACKET_WORDS)]
    for packet in packets:
        assert [last for last, _ in packet] == [False] * 20 + [True]
    return [[word for _, word in packet] for packet in packets]


def header_fields(word):
    return {
        "type": word >> 60,
        "cell": (word >> 48) & 0xFF,
        "count": (word >> 44) & 0xF,
        "shift": (word >> 40) & 0x7,
        "initialized": (word >> 36) & 1,
        "dropped": word & 0xFFFF,
        "other": word & ~((0xF << 60) | (0xFF << 48) | (0xF << 44) | (0x7 << 40) | (1 << 36) | 0xFFFF),
    }


def read(model, cell):
    model.take_results()
    model.send(readout_packet(cell))
    (packet,) = packet_beats(model.take_results())
    return header_fields(packet[0]), packet[1:]


def state(model):
    return (model.exponent, model.noise,
            [(cell.initialized, cell.shift, cell.factor if cell.initialized else None) for cell in model.cells])


# Mathematics
@pytest.mark.parametrize("exponent, seed", [(4, 1), (6, 2), (6, 3), (8, 4)])
def test_factor_squares_to_weighted_covariance(exponent, seed):
    model, factor, covariance = run_stream(plane_waves(random.Random(seed)), exponent, 150)
    error = numpy.abs(factor.conj().T @ factor - covariance).max()
    assert error <= covariance_budget(factor, exponent)
    assert numpy.all(numpy.diag(factor).real >= 0)
    assert numpy.all(numpy.diag(factor).imag == 0)
    assert numpy.all(numpy.tril(factor, -1) == 0)


@pytest.mark.parametrize("exponent, seed", [(4, 5), (6, 6)])
def test_factor_matches_cholesky(exponent, seed):
    model, factor, covariance = run_stream(uniform_samples(random.Random(seed)), exponent, 120)
    reference = numpy.linalg.cholesky(covariance).conj().T
    assert numpy.abs(factor - reference).max() <= element_budget(exponent)


def test_budget_rejects_a_wrong_rotation(monkeypatch):
    def backwards(self, a, b, directions):
        for stage, direction in enumerate(directions):
            a, b = self.cordic_stage(a, b, stage, 1 - direction)
        return a, b

    monkeypatch.setattr(bm.Arithmetic, "rotate", backwards)
    model, factor, covariance = run_stream(plane_waves(random.Random(2)), 6, 150)
    assert numpy.abs(factor.conj().T @ factor - covariance).max() > covariance_budget(factor, 6)


@pytest.mark.parametrize("micro_rotations", [14, 18])
def test_other_engine_sizes(micro_rotations):
    model = BaffinModel(micro_rotations=micro_rotations)
    stream = plane_waves(random.Random(9))
    beta = 1 - 2.0 ** -6
    covariance = numpy.zeros((8, 8), dtype=complex)
    for _ in range(60):
        samples = next(stream)
        model.send(snapshot_packet(2, samples))
        x = as_vector(samples)
        covariance = beta ** 2 * covariance + numpy.outer(x.conj(), x)
    factor = factor_matrix(model, 2)
    error = numpy.abs(factor.conj().T @ factor - covariance).max()
    assert error <= covariance_budget(factor, 6)


def test_first_snapshot_gives_its_own_row():
    samples = next(plane_waves(random.Random(11), sources=1, noise=0.02))
    model = BaffinModel()
    model.send(snapshot_packet(0, samples))
    factor = factor_matrix(model, 0)
    x = as_vector(samples)
    expected = numpy.conj(x[0]) * x / abs(x[0])
    tolerance = 24 * CORDIC_LSB + ELEMENT_LSB
    assert abs(factor[0, 0] - abs(x[0])) <= tolerance
    assert numpy.abs(factor[0] - expected).max() <= tolerance
    assert numpy.abs(factor[1:]).max() <= tolerance


def test_zero_snapshot_keeps_factor_zero():
    model = BaffinModel()
    for _ in range(3):
        model.send(snapshot_packet(4, [(0, 0)] * 8))
    fields, words = read(model, 4)
    assert fields["initialized"] == 1
    assert words == [0] * 20


def test_input_shift_scales_samples():
    rng = random.Random(12)
    samples = [next(uniform_samples(rng, 0.1)) for _ in range(10)]
    shifted = BaffinModel()
    plain = BaffinModel()
    shifted.send(configuration_packet(bm.REGISTER_INPUT_SHIFT, 3, cell=9))
    for snapshot in samples:
        shifted.send(snapshot_packet(9, snapshot))
        plain.send(snapshot_packet(9, [(real * 8, imaginary * 8) for real, imaginary in snapshot]))
    shifted_fields, shifted_words = read(shifted, 9)
    plain_fields, plain_words = read(plain, 9)
    assert shifted_words == plain_words
    assert shifted_fields["shift"] == 3
    assert plain_fields["shift"] == 0

    # The threshold follows the shift
    smallest = min(diagonal for diagonal, _ in shifted.cells[9].factor)
    shifted.send(configuration_packet(bm.REGISTER_NOISE, smallest // 8))
    assert read(shifted, 9)[0]["count"] == 8
    shifted.send(configuration_packet(bm.REGISTER_NOISE, smallest // 8 + 1))
    assert read(shifted, 9)[0]["count"] == 7


def test_sample_conversion():
    arithmetic = bm.Arithmetic()
    assert arithmetic.convert_sample(-32768, 0) == -8192
    assert arithmetic.convert_sample(-1, 0) == -1
    assert arithmetic.convert_sample(3, 0) == 0
    assert arithmetic.convert_sample(32767, 7) == (1 << 19) - 1
    assert arithmetic.convert_sample(-32768, 7) == -(1 << 19)


def test_compensation_constant():
    arithmetic = bm.Arithmetic()
    value = 1 << 18
    gain = math.prod(math.sqrt(1 + 4.0 ** -stage) for stage in range(16))
    assert abs(arithmetic.compensate(value) / (8 * value) - 1 / gain) < 4e-6


# Strict mode
def overdriven(model, updates):
    model.send(configuration_packet(bm.REGISTER_EXPONENT, 4))
    model.send(configuration_packet(bm.REGISTER_INPUT_SHIFT, 4, cell=1))
    for _ in range(updates):
        model.send(snapshot_packet(1, [(32767, 32767)] * 8))


def test_strict_mode_catches_a_wrap():
    with pytest.raises(WrapError):
        overdriven(BaffinModel(), 10)


def test_relaxed_mode_wraps_silently():
    model = BaffinModel(strict=False)
    overdriven(model, 10)
    assert model.cells[1].initialized


def test_wrap_check_fires_on_word_edge():
    arithmetic = bm.Arithmetic()
    assert arithmetic.word((1 << 19) - 1, "edge") == (1 << 19) - 1
    with pytest.raises(WrapError):
        arithmetic.word(1 << 19, "edge")
    with pytest.raises(WrapError):
        arithmetic.pre_rotate(-(1 << 19), 0)
    assert bm.Arithmetic(strict=False).word(1 << 19, "edge") == -(1 << 19)


# Drop rules
SAMPLES = [(1000 * channel, -700 * channel) for channel in range(8)]
BODY = bm.pack_snapshot(SAMPLES)


def snapshot_beats(cell, length, last_at):
    words = [header(bm.PACKET_SNAPSHOT, cell)] + (BODY * 2)[:length - 1]
    return [(index == 0, index == last_at, word) for index, word in enumerate(words)]


BAD_PACKETS = {
    "type 0": [(True, True, header(0, 1))],
    "type 4 with a body": [(True, False, header(4, 1))] + [(False, index == 3, word) for index, word in enumerate(BODY)],
    "type 15": [(True, True, header(15, 1))],
    "register 4": [(True, True, header(bm.PACKET_CONFIGURATION, 1, 4, 5))],
    "register 15": [(True, True, header(bm.PACKET_CONFIGURATION, 1, 15, 5))],
    "short snapshot": snapshot_beats(1, 3, 2),
    "header-only snapshot": [(True, True, header(bm.PACKET_SNAPSHOT, 1))],
    "long snapshot": snapshot_beats(1, 6, 5),
    "two-beat configuration": [(True, False, header(bm.PACKET_CONFIGURATION, 1, 0, 5)), (False, True, 0)],
    "two-beat readout": [(True, False, header(bm.PACKET_READOUT, 1)), (False, True, 0)],
    "snapshot of cell 96": snapshot_packet(96, SAMPLES),
    "snapshot of cell 255": snapshot_packet(255, SAMPLES),
    "readout of cell 102": readout_packet(102),
    "clear of cell 127": configuration_packet(bm.REGISTER_CLEAR, cell=127),
    "input shift of cell 96": configuration_packet(bm.REGISTER_INPUT_SHIFT, 2, cell=96),
    "exponent 3": configuration_packet(bm.REGISTER_EXPONENT, 3),
    "exponent 11": configuration_packet(bm.REGISTER_EXPONENT, 11),
    "exponent 0": configuration_packet(bm.REGISTER_EXPONENT, 0),
    "stray beat": [(False, True, 5)],
    "stray packet": [(False, False, 5), (False, False, 6), (False, True, 7)],
}


def primed_model():
    model = BaffinModel()
    model.send(snapshot_packet(1, SAMPLES))
    model.send(configuration_packet(bm.REGISTER_NOISE, 100))
    return model


@pytest.mark.parametrize("name", sorted(BAD_PACKETS))
def test_drop_rule(name):
    model = primed_model()
    before = state(model)
    model.send(BAD_PACKETS[name])
    assert model.dropped == 1
    assert state(model) == before
    assert model.results == []

    # The receiver is back between packets
    model.send(snapshot_packet(1, SAMPLES))
    reference = primed_model()
    reference.send(snapshot_packet(1, SAMPLES))
    assert state(model) == state(reference)
    assert read(model, 1)[0]["dropped"] == 1


def test_value_bits_outside_the_field_are_ignored():
    model = BaffinModel()
    model.send(configuration_packet(bm.REGISTER_EXPONENT, 0xFFFFFF05))
    model.send(configuration_packet(bm.REGISTER_NOISE, 0xFFF00123))
    assert (model.exponent, model.noise, model.dropped) == (5, 0x123, 0)


def test_register_field_ignored_outside_configuration():
    model = BaffinModel()
    packet = snapshot_packet(3, SAMPLES)
    packet[0] = (True, False, packet[0][2] | (9 << 56))
    model.send(packet)
    model.send([(True, True, header(bm.PACKET_READOUT, 3, 12))])
    assert model.dropped == 0
    assert len(model.results) == 21


def test_header_cuts_open_packet():
    model = BaffinModel()
    model.send(snapshot_beats(2, 3, None))
    model.send(snapshot_packet(3, SAMPLES))
    assert model.dropped == 1
    assert not model.cells[2].initialized
    assert model.cells[3].initialized


def test_readout_that_cuts_a_packet_counts_it():
    model = BaffinModel()
    model.send(snapshot_beats(2, 4, None))
    model.send(readout_packet(2))
    fields = header_fields(model.results[0][1])
    assert fields["dropped"] == 1
    assert fields["initialized"] == 0


def test_header_cuts_discarded_packet_once():
    model = BaffinModel()
    model.send([(True, False, header(4, 0)), (False, False, 1)])
    model.send(snapshot_packet(3, SAMPLES))
    assert model.dropped == 1
    assert model.cells[3].initialized


def test_beats_before_first_header_after_reset():
    model = BaffinModel()
    model.send([(False, False, 1), (False, True, 2), (False, True, 3)])
    assert model.dropped == 0
    model.send(readout_packet(0))
    assert header_fields(model.results[0][1])["dropped"] == 0

    # A stray beat after a packet is counted
    model.send([(False, True, 4)])
    assert model.dropped == 1


def test_counter_saturates():
    model = BaffinModel()
    model.dropped = 0xFFFE
    for _ in range(3):
        model.send(BAD_PACKETS["type 0"])
    assert read(model, 0)[0]["dropped"] == 0xFFFF


def test_reset_clears_state():
    model = BaffinModel()
    model.send(configuration_packet(bm.REGISTER_EXPONENT, 9))
    model.send(configuration_packet(bm.REGISTER_INPUT_SHIFT, 2, cell=5))
    model.send(snapshot_packet(5, SAMPLES))
    model.send(BAD_PACKETS["type 0"])
    model.reset()
    assert (model.exponent, model.noise, model.dropped) == (bm.RESET_EXPONENT, 0, 0)
    fields, words = read(model, 5)
    assert (fields["initialized"], fields["shift"], fields["count"]) == (0, 0, 0)
    assert words == [0] * 20


# Ordering and configuration
def test_configuration_applies_only_to_later_packets():
    rng = random.Random(13)
    stream = [next(uniform_samples(rng)) for _ in range(4)]
    model = BaffinModel()
    reference = BaffinModel()
    for samples in stream[:2]:
        model.send(snapshot_packet(6, samples))
        reference.send(snapshot_packet(6, samples))
    model.send(configuration_packet(bm.REGISTER_EXPONENT, 9))
    reference.send(configuration_packet(bm.REGISTER_EXPONENT, 6))
    assert state(model)[2] == state(reference)[2]
    reference.send(configuration_packet(bm.REGISTER_EXPONENT, 9))
    for samples in stream[2:]:
        model.send(snapshot_packet(6, samples))
        reference.send(snapshot_packet(6, samples))
    assert state(model) == state(reference)


def test_readout_includes_earlier_snapshot_only():
    model = BaffinModel()
    model.send(snapshot_packet(8, SAMPLES))
    model.send(readout_packet(8))
    model.send(snapshot_packet(8, [(-real, imaginary) for real, imaginary in SAMPLES]))
    model.send(readout_packet(8))
    first, second = packet_beats(model.take_results())
    single = BaffinModel()
    single.send(snapshot_packet(8, SAMPLES))
    assert first[1:] == read(single, 8)[1]
    assert first[1:] != second[1:]


def test_source_count_and_noise_latching():
    model = BaffinModel()
    stream = uniform_samples(random.Random(14))
    for _ in range(12):
        model.send(snapshot_packet(10, next(stream)))
    diagonals = sorted(diagonal for diagonal, _ in model.cells[10].factor)
    assert len(set(diagonals)) == 8

    # Strictly greater than the threshold
    model.send(configuration_packet(bm.REGISTER_NOISE, diagonals[2]))
    assert read(model, 10)[0]["count"] == 5

    # Readout then noise write: old threshold
    model.send(readout_packet(10))
    model.send(configuration_packet(bm.REGISTER_NOISE, diagonals[5]))
    model.send(readout_packet(10))
    first, second = packet_beats(model.take_results())
    assert header_fields(first[0])["count"] == 5
    assert header_fields(second[0])["count"] == 2

    model.send(configuration_packet(bm.REGISTER_NOISE, 0))
    assert read(model, 10)[0]["count"] == 8


def test_readout_of_never_updated_cell():
    model = BaffinModel()
    model.send(configuration_packet(bm.REGISTER_NOISE, 0))
    fields, words = read(model, 95)
    assert fields == {"type": 3, "cell": 95, "count": 0, "shift": 0,
                      "initialized": 0, "dropped": 0, "other": 0}
    assert words == [0] * 20


def test_clear_and_input_shift_start_a_new_factor():
    model = BaffinModel()
    model.send(snapshot_packet(11, SAMPLES))
    model.send(configuration_packet(bm.REGISTER_CLEAR, cell=11))
    fields, words = read(model, 11)
    assert (fields["initialized"], words) == (0, [0] * 20)
    model.send(snapshot_packet(11, SAMPLES))
    fresh = BaffinModel()
    fresh.send(snapshot_packet(11, SAMPLES))
    assert read(model, 11) == read(fresh, 11)

    model.send(configuration_packet(bm.REGISTER_INPUT_SHIFT, 5, cell=11))
    fields, words = read(model, 11)
    assert (fields["initialized"], fields["shift"], words) == (0, 5, [0] * 20)

    # A clear keeps the shift
    model.send(configuration_packet(bm.REGISTER_CLEAR, cell=11))
    assert read(model, 11)[0]["shift"] == 5


def test_readout_layout():
    model = BaffinModel()
    factor = model.cells[12].factor
    for row in range(8):
        elements = [(100 * row + column, -(100 * row + column)) for column in range(row + 1, 8)]
        factor[row] = (1000 + row, elements)
    model.cells[12].initialized = True
    _, words = read(model, 12)

    def half(tile, word, high):
        return (words[5 * tile + word] >> (32 * high)) & 0xFFFFFFFF

    def element(row, column):
        return ((100 * row + column) & 0xFFFF) | ((-(100 * row + column) & 0xFFFF) << 16)

    assert half(0, 0, 0) == 1000
    assert half(0, 0, 1) == element(0, 1)
    assert half(0, 3, 1) == element(0, 7)
    assert (half(0, 4, 0), half(0, 4, 1)) == (1007, 0)
    assert (half(1, 3, 1), half(1, 4, 0), half(1, 4, 1)) == (0, 1006, element(6, 7))
    assert (half(2, 2, 1), half(2, 3, 0), half(2, 4, 1)) == (element(2, 7), 1005, 0)
    assert (half(3, 2, 1), half(3, 3, 0), half(3, 4, 1)) == (0, 1004, element(4, 7))


# Case files
def test_case_files_are_current(tmp_path):
    generate_cases.main(tmp_path)
    committed = ROOT / "tests" / "cases"
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated == sorted(path.name for path in committed.iterdir())
    for name in generated:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name
