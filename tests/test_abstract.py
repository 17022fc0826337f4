"""The abstract check on a small block: it passes lanes cut by the view build and fails damaged abstracts."""

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
TECH = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

# A 20 x 20 um block with three pins on Metal2 at its top edge, one on Metal3 at its left edge, a supply pin, and each
# layer covered whole, as the abstract writer leaves it.
WRITTEN = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  5.18 19.28 5.38 20 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  5.66 19.28 5.86 20 ;
    END
  END b
  PIN c
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  12.38 19.28 12.58 20 ;
    END
  END c
  PIN d
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 8.19 0.72 8.39 ;
    END
  END d
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT  0 -0.22 20 0.22 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 -0.22 20 20.22 ;
    LAYER Metal2 ;
     RECT  0 -0.22 20 20.22 ;
    LAYER Metal3 ;
     RECT  0 -0.22 20 20.22 ;
  END
END block

END LIBRARY
"""


def run(*arguments: str) -> subprocess.CompletedProcess:
    return subprocess.run([sys.executable, *arguments], cwd=ROOT, capture_output=True, text=True)


@pytest.fixture(scope="module")
def lanes(tmp_path_factory) -> pathlib.Path:
    if not TECH.is_file():
        pytest.fail(f"{TECH} is missing")
    folder = tmp_path_factory.mktemp("abstract")
    (folder / "written.lef").write_text(WRITTEN)
    result = run("flow/common/abstract_lanes.py", str(folder / "written.lef"), str(folder / "lanes.lef"),
                 "--margin", "0.34")
    assert result.returncode == 0, result.stderr
    return folder / "lanes.lef"


def check(lef: pathlib.Path) -> subprocess.CompletedProcess:
    return run("verify/abstract/check_abstract.py", "--tech", str(TECH), str(lef))


def test_lanes_pass(lanes):
    result = check(lanes)
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout and "all 4 signal pin shapes" in result.stdout


def test_written_abstract_fails(lanes):
    written = lanes.parent / "written.lef"
    result = check(written)
    assert result.returncode == 1
    assert "4 of 4 signal pin shapes" in result.stdout


def test_covered_pin_fails(lanes, tmp_path):
    damaged = tmp_path / "covered.lef"
    text = lanes.read_text().replace("\n    LAYER Metal3 ;\n", "\n    LAYER Metal2 ;\n      RECT 12.2 19 12.8 20.22 ;\n"
                                     "    LAYER Metal3 ;\n", 1)
    damaged.write_text(text)
    result = check(damaged)
    assert result.returncode == 1
    assert "c on Metal2" in result.stdout and "1 of 4" in result.stdout


def test_narrow_lane_fails(tmp_path):
    (tmp_path / "written.lef").write_text(WRITTEN)
    result = run("flow/common/abstract_lanes.py", str(tmp_path / "written.lef"), str(tmp_path / "narrow.lef"),
                 "--margin", "0.21")
    assert result.returncode == 0, result.stderr
    result = check(tmp_path / "narrow.lef")
    assert result.returncode == 1
    assert "c on Metal2" in result.stdout and "d on Metal3" in result.stdout


def test_unread_line_fails(lanes, tmp_path):
    damaged = tmp_path / "polygon.lef"
    damaged.write_text(lanes.read_text().replace("        RECT  12.38 19.28 12.58 20 ;",
                                                 "        POLYGON 12.38 19.28 12.58 19.28 12.58 20 12.38 20 ;"))
    result = check(damaged)
    assert result.returncode == 1
    assert "not read by this check" in result.stdout


def test_no_signal_pins_fails(tmp_path):
    damaged = tmp_path / "empty.lef"
    text = WRITTEN
    for name in "abcd":
        start = text.index(f"  PIN {name}\n")
        end = text.index(f"  END {name}\n") + len(f"  END {name}\n")
        text = text[:start] + text[end:]
    damaged.write_text(text)
    result = check(damaged)
    assert result.returncode == 1
    assert "no signal pins" in result.stdout
