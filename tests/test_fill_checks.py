"""The fill setback check and the base-layer comparison on a small filled block, passing and failing."""

import hashlib
import os
import pathlib
import subprocess
import sys

import klayout.db as kdb
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SETBACK = ROOT / "verify/fill/check_setback.py"
COMPARE = ROOT / "verify/eco/compare_base_layers.py"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)

WIDTH, HEIGHT = 100.0, 80.0
FILL = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
        "TopMetal1": 126, "TopMetal2": 134}
ALL_FILL = ",".join(FILL)

# Fill on Metal3 and TopMetal1 sits exactly at its setback, the rest well inside
EDGE_FILL = {"Metal3": (0.42, 40.0, 2.42, 42.0), "TopMetal1": (3.0, 60.0, 8.0, 65.0)}


def layer(layout: kdb.Layout, number: int, datatype: int) -> int:
    return layout.layer(number, datatype)


def build() -> kdb.Layout:
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    gate = layout.create_cell("inv")

    # sub-cell with its own front end
    gate.shapes(layer(layout, 1, 0)).insert(kdb.DBox(0.3, 0.4, 2.1, 1.2))
    gate.shapes(layer(layout, 5, 0)).insert(kdb.DBox(1.0, 0.0, 1.3, 1.6))
    gate.shapes(layer(layout, 8, 0)).insert(kdb.DBox(0.2, 1.4, 2.2, 1.6))
    top.insert(kdb.DCellInstArray(gate.cell_index(), kdb.DTrans(20.0, 20.0), kdb.DVector(3.0, 0),
                                  kdb.DVector(0, 4.0), 10, 5))
    top.insert(kdb.DCellInstArray(gate.cell_index(), kdb.DTrans(kdb.DTrans.M0, 60.0, 50.0)))

    top.shapes(layer(layout, 189, 0)).insert(kdb.DBox(0, 0, WIDTH, HEIGHT))
    top.shapes(layer(layout, 8, 0)).insert(kdb.DBox(15.0, 10.0, 85.0, 10.5))
    top.shapes(layer(layout, 10, 0)).insert(kdb.DBox(30.0, 5.0, 30.5, 75.0))
    top.shapes(layer(layout, 19, 0)).insert(kdb.DBox(30.05, 10.05, 30.45, 10.45))

    for name, number in FILL.items():
        shapes = top.shapes(layer(layout, number, 22))
        for column in range(3):
            x = 50.0 + 10.0 * column
            shapes.insert(kdb.DBox(x, 60.0, x + 5.0, 65.0))
        if name in EDGE_FILL:
            shapes.insert(kdb.DBox(*EDGE_FILL[name]))
    return layout


def write(layout: kdb.Layout, path: pathlib.Path) -> pathlib.Path:
    layout.write(str(path))
    return path


def fill_shapes(layout: kdb.Layout, number: int, cell: str = "block") -> list:
    return list(layout.cell(cell).shapes(layout.layer(number, 22)).each())


def run(script: pathlib.Path, *arguments) -> subprocess.CompletedProcess:
    return subprocess.run([PYTHON, str(script), *map(str, arguments)], cwd=ROOT, capture_output=True, text=True)


def setback(gds: pathlib.Path, *arguments) -> subprocess.CompletedProcess:
    return run(SETBACK, gds, "--outline", f"0,0,{WIDTH},{HEIGHT}", *arguments)


def fail_lines(result: subprocess.CompletedProcess) -> list[str]:
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


# Setback check

def test_setback_passes_on_kept_back_fill(tmp_path):
    result = setback(write(build(), tmp_path / "block.gds"), "--expect", ALL_FILL)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS setback: 29 fill shapes" in result.stdout
    assert not fail_lines(result)
    rows = {line.split()[0]: line.split() for line in result.stdout.splitlines() if line.startswith("  ")}
    assert rows["Metal3"][3] == "0.420"
    assert rows["TopMetal1"][3] == "3.000"
    assert rows["Activ"][2] == "3"


def test_setback_reads_outline_from_def(tmp_path):
    gds = write(build(), tmp_path / "block.gds")
    (tmp_path / "block.def").write_text("VERSION 5.8 ;\nDESIGN block ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                                        "DIEAREA ( 0 0 ) ( 100000 80000 ) ;\nEND DESIGN\n")
    result = run(SETBACK, gds, "--def", tmp_path / "block.def", "--expect", ALL_FILL)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS setback" in result.stdout

    # other units and a narrower outline, which the Metal3 fill now crosses
    (tmp_path / "small.def").write_text("UNITS DISTANCE MICRONS 2000 ;\nDIEAREA ( 1680 0 ) ( 200000 160000 ) ;\n")
    result = run(SETBACK, gds, "--def", tmp_path / "small.def")
    assert result.returncode == 1
    assert any(line.startswith("FAIL setback Metal3 30/22: 1 shapes") for line in fail_lines(result))


@pytest.mark.parametrize("name, box", [
    ("Metal2", (0.0, 30.0, 2.0, 32.0)),
    ("Metal4", (40.0, 78.0, 42.0, 79.8)),
    ("TopMetal1", (2.0, 30.0, 7.0, 35.0)),
    ("TopMetal2", (93.0, 30.0, 98.0, 35.0)),
    ("Activ", (99.0, 30.0, 101.0, 32.0)),
])
def test_setback_fails_on_fill_at_the_edge(tmp_path, name, box):
    layout = build()
    fill_shapes(layout, FILL[name])[0].dbox = kdb.DBox(*box)
    result = setback(write(layout, tmp_path / "block.gds"), "--expect", ALL_FILL)
    assert result.returncode == 1
    failures = fail_lines(result)
    assert len(failures) == 1, result.stdout
    assert failures[0].startswith(f"FAIL setback {name} {FILL[name]}/22: 1 shapes")
    assert f"({box[0]:.3f},{box[1]:.3f};{box[2]:.3f},{box[3]:.3f})" in failures[0]
    assert ("outside the outline" in failures[0]) == (name == "Activ")


def test_setback_fails_when_expected_fill_is_missing(tmp_path):
    layout = build()
    layout.clear_layer(layout.layer(67, 22))
    gds = write(layout, tmp_path / "block.gds")
    result = setback(gds, "--expect", ALL_FILL)
    assert result.returncode == 1
    assert fail_lines(result) == ["FAIL setback Metal5 67/22: no fill shape in block, but fill is expected"]
    assert setback(gds, "--expect", "Metal1,Metal2,Metal3").returncode == 0


def test_setback_ignores_fill_in_sub_cells(tmp_path):
    layout = build()
    layout.cell("inv").shapes(layout.layer(8, 22)).insert(kdb.DBox(-5.0, 0, -4.0, 1.0))
    result = setback(write(layout, tmp_path / "block.gds"))
    assert result.returncode == 0, result.stdout
    assert "note: Metal1 fill also lies in 1 sub-cells of block" in result.stdout


def test_setback_fails_when_it_cannot_run(tmp_path):
    gds = write(build(), tmp_path / "block.gds")
    (tmp_path / "empty.def").write_text("UNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 0 ;\n")
    for result in (run(SETBACK, tmp_path / "absent.gds", "--outline", "0,0,100,80"),
                   run(SETBACK, gds, "--def", tmp_path / "empty.def"),
                   run(SETBACK, gds, "--def", tmp_path / "absent.def"),
                   setback(gds, "--top", "other"),
                   setback(gds, "--expect", "Metal9")):
        assert result.returncode == 1
        assert fail_lines(result), result.stdout + result.stderr


# Base-layer comparison

@pytest.fixture
def release(tmp_path):
    path = write(build(), tmp_path / "release.gds")
    return path, hashlib.md5(path.read_bytes()).hexdigest()


def compare(release, changed: pathlib.Path, md5: str = "") -> subprocess.CompletedProcess:
    path, digest = release
    return run(COMPARE, "--release", path, "--release-md5", md5 or digest, "--changed", changed, "--top", "block")


def test_base_layers_pass_on_a_copy(tmp_path, release):
    result = compare(release, write(build(), tmp_path / "copy.gds"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "PASS base layers: 5 layers equal"
    for name in ("1/0", "1/22", "5/0", "5/22", "189/0"):
        assert f"  {name} " in result.stdout
    assert " 8/22 " not in result.stdout and " 19/0 " not in result.stdout


def test_base_layers_pass_on_a_metal_change(tmp_path, release):
    layout = build()
    layout.clear_layer(layout.layer(30, 22))
    fill_shapes(layout, 8)[0].dbox = kdb.DBox(1.0, 1.0, 3.0, 3.0)
    fill_shapes(layout, 126)[1].dbox = kdb.DBox(10.0, 20.0, 15.0, 25.0)
    top = layout.cell("block")
    top.shapes(layout.layer(10, 0)).insert(kdb.DBox(40.0, 5.0, 40.5, 75.0))
    top.shapes(layout.layer(19, 0)).insert(kdb.DBox(40.05, 10.05, 40.45, 10.45))
    top.shapes(layout.layer(10, 25)).insert(kdb.DText("n1", 40.2, 40.0))
    layout.cell("inv").shapes(layout.layer(8, 0)).insert(kdb.DBox(0.2, 0.0, 2.2, 0.2))
    result = compare(release, write(layout, tmp_path / "metal.gds"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS base layers: 5 layers equal" in result.stdout


def test_base_layers_fail_on_moved_activ_fill(tmp_path, release):
    layout = build()
    shape = fill_shapes(layout, 1)[0]
    shape.dbox = shape.dbox.moved(1.0, 0)
    result = compare(release, write(layout, tmp_path / "moved.gds"))
    assert result.returncode == 1
    failures = fail_lines(result)
    assert len(failures) == 1
    assert failures[0].startswith("FAIL base layers: 1/22 xor 10.0000 um2 at ")
    assert "(50.000,60.000;51.000,65.000)" in failures[0] and "(55.000,60.000;56.000,65.000)" in failures[0]
    assert "1/0" not in failures[0]


def test_base_layers_fail_on_a_changed_sub_cell(tmp_path, release):
    layout = build()
    shape = next(layout.cell("inv").shapes(layout.layer(1, 0)).each())
    shape.dbox = kdb.DBox(0.3, 0.4, 2.2, 1.2)
    result = compare(release, write(layout, tmp_path / "cell.gds"))
    assert result.returncode == 1
    failures = fail_lines(result)
    assert len(failures) == 1
    # 51 placements each grow by 0.1 x 0.8 um
    assert failures[0].startswith("FAIL base layers: 1/0 xor 4.0800 um2 at ")
    assert "5/0" not in failures[0] and "1/22" not in failures[0]


def test_base_layers_fail_on_a_moved_instance(tmp_path, release):
    layout = build()
    top = layout.cell("block")
    single = [instance for instance in top.each_inst() if not instance.is_regular_array()][0]
    single.dcplx_trans = kdb.DCplxTrans(1, 0, True, 60.0, 50.5)
    result = compare(release, write(layout, tmp_path / "placed.gds"))
    assert result.returncode == 1
    failures = fail_lines(result)
    assert " 1/0 xor " in failures[0] and " 5/0 xor " in failures[0]


def test_base_layers_fail_on_a_layer_in_one_file(tmp_path, release):
    layout = build()
    layout.cell("inv").shapes(layout.layer(31, 0)).insert(kdb.DBox(0, 0, 2.4, 2.0))
    result = compare(release, write(layout, tmp_path / "nwell.gds"))
    assert result.returncode == 1
    assert "31/0 only in the changed file" in fail_lines(result)[0]


def test_base_layers_fail_on_the_wrong_release(tmp_path, release):
    copy = write(build(), tmp_path / "copy.gds")
    result = compare(release, copy, md5="0" * 32)
    assert result.returncode == 1
    assert fail_lines(result)[0].startswith("FAIL base layers: ")
    assert "MD5" in fail_lines(result)[0]
    assert "PASS" not in result.stdout


def test_base_layers_fail_when_they_cannot_run(tmp_path, release):
    path, digest = release
    copy = write(build(), tmp_path / "copy.gds")
    for result in (compare(release, tmp_path / "absent.gds"),
                   run(COMPARE, "--release", path, "--release-md5", digest, "--changed", copy, "--top", "other")):
        assert result.returncode == 1
        assert fail_lines(result), result.stdout + result.stderr
