"""Counter mode of the dropped-packet counter, on the reference model, against release 1.2's model without it."""

import importlib.util
import pathlib
import random
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
# The patch that added the mode to release 1.2's model, for release 1.3 (kept with release 1.3's change)
MODEL_PATCH = ROOT / "eco" / "counter_mode" / "model.patch"
COUNTER_FULL = 0xFFFF
RESET = "reset"


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Models
# The model reads the engine size from ../rtl/baffin_pkg.sv beside its own
# file, so each model is copied into a scratch tree that has that folder. The
# 1.2 model, without the mode, is the project's model with the patch taken out.
@pytest.fixture(scope="session")
def trees(tmp_path_factory):
    source = ROOT / "model" / "baffin_model.py"
    base = tmp_path_factory.mktemp("models")
    for name in ("patched", "release"):
        (base / name / "model").mkdir(parents=True)
        (base / name / "rtl").symlink_to(ROOT / "rtl")
        shutil.copy(source, base / name / "model" / "baffin_model.py")
    subprocess.run(["patch", "-R", "-s", "-p1", "-d", str(base / "release"), "-i", str(MODEL_PATCH)],
                   check=True)
    return base


@pytest.fixture(scope="session")
def patched(trees):
    return load("counter_mode_patched", trees / "patched" / "model" / "baffin_model.py")


@pytest.fixture(scope="session")
def release(trees):
    return load("counter_mode_release", trees / "release" / "model" / "baffin_model.py")


# Streams
def drop_beat(bm):
    return (True, True, bm.header(bm.PACKET_READOUT, 96))


def drops(bm, count):
    return [drop_beat(bm)] * count


def register_write(bm, register, value, cell=0):
    return bm.configuration_packet(register, value, cell)


def mode_write(bm, mode, exponent):
    return register_write(bm, bm.REGISTER_EXPONENT, (mode << 16) | exponent)


def snapshot_header(bm):
    return [(True, False, bm.header(bm.PACKET_SNAPSHOT, 7))]


def readout(bm, cell=0, value=0):
    return [(True, True, bm.header(bm.PACKET_READOUT, cell, value=value))]


def run(bm, steps):
    """Result headers of a stream in which RESET stands for a pulse of rst_n."""
    model = bm.BaffinModel()
    for step in steps:
        if step == RESET:
            model.reset()
        else:
            model.send(step)
    results = model.take_results()
    assert len(results) % bm.PACKET_WORDS == 0
    return [word for _, word in results[::bm.PACKET_WORDS]]


def counts(bm, steps):
    return [word & 0xFFFF for word in run(bm, steps)]


def case_saturate(bm):
    discarded = [(False, True, bm.header(bm.PACKET_CONFIGURATION, value=0x1_0006))]
    return [discarded, drops(bm, COUNTER_FULL + 2), readout(bm)], [COUNTER_FULL]


def case_wrap(bm):
    return [drops(bm, 1), mode_write(bm, 1, 4), drops(bm, COUNTER_FULL + 3), readout(bm)], [3]


def case_mid_write(bm):
    return [drops(bm, COUNTER_FULL + 2), mode_write(bm, 1, 8), drops(bm, 1), readout(bm)], [0]


def case_other_writes(bm):
    two_beats = [(True, False, bm.header(bm.PACKET_CONFIGURATION, value=0x1_0006)), (False, True, 0x1_0000)]
    steps = [
        drops(bm, COUNTER_FULL),
        register_write(bm, bm.REGISTER_EXPONENT, 0x1_000B),
        register_write(bm, bm.REGISTER_EXPONENT, 0x1_0003),
        two_beats,
        register_write(bm, bm.REGISTER_NOISE, 0x1_0000),
        register_write(bm, bm.REGISTER_CLEAR, 0x1_0000, 5),
        register_write(bm, bm.REGISTER_INPUT_SHIFT, 0x1_0000, 5),
        readout(bm, 5, 0x1_0000),
        drops(bm, 1),
        readout(bm, 5),
    ]
    return steps, [COUNTER_FULL, COUNTER_FULL]


def case_cut_write(bm):
    return [drops(bm, COUNTER_FULL), snapshot_header(bm), mode_write(bm, 1, 10), drops(bm, 1), readout(bm)], [0]


def double_drop(mode, start, expected):
    def build(bm):
        steps = [drops(bm, 1)]
        if mode:
            steps.append(mode_write(bm, 1, 4 if start == COUNTER_FULL else 8))
        elif start == COUNTER_FULL:
            steps += [mode_write(bm, 1, 4), register_write(bm, bm.REGISTER_EXPONENT, 0xFFFE_FFFA)]
        steps += [drops(bm, start - 1), snapshot_header(bm), [drop_beat(bm)], readout(bm)]
        return steps, [expected]
    return build


def case_first_beat(bm):
    return [mode_write(bm, 1, 6), drops(bm, COUNTER_FULL + 1), readout(bm)], [0]


def case_reset(bm):
    steps = [drops(bm, 1), mode_write(bm, 1, 5), drops(bm, 1000), mode_write(bm, 1, 5), RESET,
             drops(bm, COUNTER_FULL + 1), readout(bm)]
    return steps, [COUNTER_FULL]


CASES = {
    "saturate": case_saturate,
    "wrap": case_wrap,
    "mode write in traffic": case_mid_write,
    "writes that keep mode 0": case_other_writes,
    "mode write cuts a snapshot": case_cut_write,
    "double drop at 65534 in mode 0": double_drop(0, COUNTER_FULL - 1, COUNTER_FULL),
    "double drop at 65534 in mode 1": double_drop(1, COUNTER_FULL - 1, 0),
    "double drop at 65535 in mode 0": double_drop(0, COUNTER_FULL, COUNTER_FULL),
    "double drop at 65535 in mode 1": double_drop(1, COUNTER_FULL, 1),
    "mode write first after reset": case_first_beat,
    "reset in mode 1": case_reset,
}


# Bench cases
@pytest.mark.parametrize("name", CASES)
def test_case(patched, name):
    steps, expected = CASES[name](patched)
    assert counts(patched, steps) == expected


def test_result_header(patched):
    steps, _ = case_other_writes(patched)
    for word in run(patched, steps):
        assert word == (patched.PACKET_READOUT << 60) | (5 << 48) | COUNTER_FULL


# Every case that needs mode 1 fails on the release model
MODE_1_CASES = ["wrap", "mode write in traffic", "mode write cuts a snapshot", "double drop at 65534 in mode 1",
                "double drop at 65535 in mode 1", "mode write first after reset"]


@pytest.mark.parametrize("name", MODE_1_CASES)
def test_release_differs(release, name):
    steps, expected = CASES[name](release)
    assert counts(release, steps) != expected


def test_mode_field(patched):
    bm = patched
    for value in (0x1_0006, 0xFFFF_FFF6):
        model = bm.BaffinModel()
        model.send(register_write(bm, bm.REGISTER_EXPONENT, value))
        assert (model.exponent, model.counter_mode) == (6, 1)
    for value in (0xFFFE_FFFA, 0x0002_8006):
        model = bm.BaffinModel()
        model.send(mode_write(bm, 1, 6))
        model.send(register_write(bm, bm.REGISTER_EXPONENT, value))
        assert model.counter_mode == 0


# Mode 0 against the release model
def random_stream(bm, rng, packets):
    beats = []
    for _ in range(packets):
        kind = rng.randrange(10)
        cell = rng.choice([rng.randrange(bm.CELL_COUNT), rng.randrange(256)])
        if kind < 4:
            samples = [(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192)) for _ in range(bm.CHANNELS)]
            packet = bm.snapshot_packet(cell, samples)
            if rng.random() < 0.2:
                packet = packet[:rng.randrange(1, len(packet))]
                packet[-1] = (packet[-1][0], rng.random() < 0.5, packet[-1][2])
            beats += packet
        elif kind < 6:
            beats += bm.readout_packet(cell)
        elif kind < 8:
            register = rng.randrange(6)
            value = rng.getrandbits(32) & ~(1 << 16)
            beats += bm.configuration_packet(register, value, cell)
        else:
            beats.append((False, rng.random() < 0.5, rng.getrandbits(64)))
    return beats


def stim_stream(name):
    lines = (ROOT / "tests" / "cases" / f"{name}.stim").read_text().split()[1:]
    entries = [int(line, 16) for line in lines]
    return [(bool(entry >> 65 & 1), bool(entry >> 64 & 1), entry & ((1 << 64) - 1)) for entry in entries]


def streams(bm):
    rng = random.Random(1301)
    yield random_stream(bm, rng, 3000)
    yield random_stream(bm, rng, 3000)
    yield drops(bm, COUNTER_FULL - 3) + random_stream(bm, rng, 500)
    yield stim_stream("errors")
    yield stim_stream("reset_after")


def test_mode_0_matches_release(patched, release):
    finals = []
    for beats in streams(patched):
        new = patched.BaffinModel(strict=False)
        old = release.BaffinModel(strict=False)
        new.send(beats)
        old.send(beats)
        assert new.counter_mode == 0
        assert new.take_results() == old.take_results()
        assert new.dropped == old.dropped
        finals.append(new.dropped)
    assert COUNTER_FULL in finals
