"""The spare-cell check on small generated layouts: it passes on complete groups and fails on a group left out."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "verify" / "spares"))
sys.path.insert(0, str(ROOT / "flow" / "common"))

import check_spares  # noqa: E402
import leave_out  # noqa: E402
import spares  # noqa: E402

SPEC = ROOT / "flow" / "common" / "spares.spec"


def layout(path: Path, groups: int, unit_cells: list[tuple[int, int]], nets: list[str] = ()) -> Path:
    """A DEF with the level's groups at 100 um steps along x, the given unit cells (um) and nets."""
    spec = spares.read_spec(str(SPEC))
    lines = []
    for group in range(groups):
        for name, master in spec.group_cells().items():
            lines.append(f"    - spare_{group:02d}_{name} {master} + PLACED ( {group * 100000} 0 ) N ;")
    for index, (x, y) in enumerate(unit_cells):
        lines.append(f"    - u_sequencer.cell_{index} sg13g2_nand2_1 + PLACED ( {x * 1000} {y * 1000} ) N ;")
    text = ("VERSION 5.8 ;\nDESIGN rot_tile ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\n"
            f"NETS {len(nets) + 1} ;\n    - spare_00_low0 ( spare_00_tie_low0 L_LO ) ( spare_00_inv_a A ) ;\n"
            + "".join(f"    - {net} ;\n" for net in nets) + "END NETS\nEND DESIGN\n")
    path.write_text(text)
    return path


def run(def_path: Path) -> tuple[bool, list[str]]:
    return check_spares.check(str(SPEC), "rot_tile", str(def_path), [])


def test_complete_groups_pass(tmp_path):
    groups = spares.read_spec(str(SPEC)).levels["rot_tile"].groups
    passed, lines = run(layout(tmp_path / "good.def", groups, [(10, 5), (450, 20)]))
    assert passed, lines
    assert lines[0].startswith(f"PASS: rot_tile: {groups} of {groups} groups complete")


def test_group_left_out_fails(tmp_path):
    groups = spares.read_spec(str(SPEC)).levels["rot_tile"].groups
    good = layout(tmp_path / "good.def", groups, [(10, 5)])
    bad = tmp_path / "bad.def"
    bad.write_text(leave_out.leave_out(good.read_text(), 3))
    passed, lines = run(bad)
    assert not passed
    assert any(line.startswith("FAIL: group 03: missing") for line in lines)


def test_wrong_master_fails(tmp_path):
    groups = spares.read_spec(str(SPEC)).levels["rot_tile"].groups
    good = layout(tmp_path / "good.def", groups, [(10, 5)])
    bad = tmp_path / "bad.def"
    bad.write_text(good.read_text().replace("spare_01_buf_8 sg13g2_buf_8", "spare_01_buf_8 sg13g2_buf_2"))
    passed, lines = run(bad)
    assert not passed
    assert any("wrong master ['buf_8']" in line for line in lines)


def test_reach_over_limit_fails(tmp_path):
    groups = spares.read_spec(str(SPEC)).levels["rot_tile"].groups
    passed, lines = run(layout(tmp_path / "far.def", groups, [(10, 5000)]))
    assert not passed
    assert lines[0].startswith("FAIL: rot_tile")


def test_used_cells_listed(tmp_path):
    groups = spares.read_spec(str(SPEC)).levels["rot_tile"].groups
    nets = ["change_a ( u_sequencer.cell_0 Y ) ( spare_02_nor2_a A )", "change_b ( spare_02_nor2_a Y ) ( spare_02_inv_b A )"]
    passed, lines = run(layout(tmp_path / "used.def", groups, [(10, 5)], nets))
    assert passed, lines
    assert any(line.startswith("  group 02 at") and "used inv_b, nor2_a; 17 of 19 left" in line for line in lines), lines
    assert "used: 2 spare cells in 1 groups" in lines
    assert all("group 00" not in line or "used" not in line for line in lines)


def test_no_nets_fails(tmp_path):
    groups = spares.read_spec(str(SPEC)).levels["rot_tile"].groups
    good = layout(tmp_path / "good.def", groups, [(10, 5)])
    bad = tmp_path / "bad.def"
    text = good.read_text()
    bad.write_text(text[:text.index("NETS ")] + "END DESIGN\n")
    try:
        run(bad)
    except ValueError as error:
        assert "no NETS section" in str(error)
    else:
        raise AssertionError("a layout without nets was accepted")
