"""Checks of the rotation tile testbench's case files."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import generate_tile_cases as gtc  # noqa: E402

COMMITTED = ROOT / "tests" / "tile_cases"


def records(path):
    lines = [line for line in path.read_text().split("\n") if line and not line.startswith("//")]
    return [(int(line[0], 16), int(line[1:4], 16), int(line[4:], 16)) for line in lines]


def differences(generated, committed):
    names = sorted(path.name for path in generated.iterdir())
    found = []
    if names != sorted(path.name for path in committed.iterdir()):
        found.append("file names differ")
    for name in names:
        if not (committed / name).exists() or (generated / name).read_text() != (committed / name).read_text():
            found.append(name)
    return found


def element_counts(path):
    """Elements in and out of each row, per wave, from one case file."""
    counts = []
    for kind, _, value in records(path)[1:]:
        if kind == gtc.WAVE:
            counts.append({"readout": bool(value >> 15 & 1)})
        elif kind in (gtc.EAST_IN, gtc.EAST_OUT, gtc.WEST_IN, gtc.WEST_OUT, gtc.WORD):
            counts[-1][kind] = counts[-1].get(kind, 0) + 1
    return counts


# Generated files
def test_case_files_are_current(tmp_path):
    gtc.main(tmp_path)
    assert differences(tmp_path, COMMITTED) == []


def test_a_changed_file_is_seen(tmp_path):
    generated = tmp_path / "generated"
    changed = tmp_path / "changed"
    gtc.main(generated)
    gtc.main(changed)
    path = changed / "load_tile2.hex"
    lines = path.read_text().split("\n")
    lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
    path.write_text("\n".join(lines))
    assert differences(generated, changed) == ["load_tile2.hex"]


# Record layout
def test_header_gives_tile_and_length():
    for path in sorted(COMMITTED.glob("*.hex")):
        entries = records(path)
        kind, tile, count = entries[0]
        assert kind == gtc.HEADER
        assert tile == int(path.stem[-1])
        assert count == len(entries) - 1


def test_rows_have_the_tile_element_counts():
    for path in sorted(COMMITTED.glob("*.hex")):
        tile = int(path.stem[-1])
        expected = {gtc.EAST_IN: 8 - tile, gtc.EAST_OUT: 7 - tile, gtc.WEST_IN: tile + 1, gtc.WORD: 5}
        if tile:
            expected[gtc.WEST_OUT] = tile
        for wave in element_counts(path):
            readout = wave.pop("readout")
            assert wave == ({} if readout else expected), path.name


def test_cells_keep_their_spacing():
    for path in sorted(COMMITTED.glob("*.hex")):
        last = {}
        for kind, _, value in records(path)[1:]:
            if kind == gtc.EPOCH:
                last = {}
            if kind == gtc.WAVE:
                slot, cell = value >> 16, value & 0x7F
                assert cell < gtc.CELL_COUNT
                assert cell not in last or slot - last[cell] >= gtc.SPACING_SLOTS, path.name
                last[cell] = slot


def test_every_epoch_starts_without_factors():
    for path in sorted(COMMITTED.glob("*.hex")):
        seen = set()
        for kind, _, value in records(path)[1:]:
            if kind == gtc.EPOCH:
                seen = set()
            if kind == gtc.WAVE:
                cell, first, readout = value & 0x7F, value >> 14 & 1, value >> 15 & 1
                if cell not in seen:
                    assert first, path.name
                if not readout:
                    seen.add(cell)
