"""Checks of the scan testbench's case files."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import generate_scan_cases as gsc  # noqa: E402

COMMITTED = ROOT / "tests" / "scan_cases"


def differences(generated, committed):
    names = sorted(path.name for path in generated.iterdir())
    found = []
    if names != sorted(path.name for path in committed.iterdir()):
        found.append("file names differ")
    for name in names:
        if not (committed / name).exists() or (generated / name).read_text() != (committed / name).read_text():
            found.append(name)
    return found


def test_case_files_are_current(tmp_path):
    gsc.main(tmp_path)
    assert differences(tmp_path, COMMITTED) == []


def test_a_changed_file_is_seen(tmp_path):
    generated = tmp_path / "generated"
    changed = tmp_path / "changed"
    gsc.main(generated)
    gsc.main(changed)
    path = changed / "scan.expect"
    lines = path.read_text().split("\n")
    lines[7] = lines[7][:-1] + ("0" if lines[7][-1] != "0" else "1")
    path.write_text("\n".join(lines))
    assert differences(generated, changed) == ["scan.expect"]
