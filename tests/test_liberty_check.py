"""The model check on a small block: it passes a model that matches flat timing and fails damaged ones."""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "verify/liberty/check_liberty.py"

# A block with a clock, one input bus bit, one input and one output, written as the model writer does: early
# clock-to-output times in the group with an sdf_cond.
LIBERTY = """library (block_slow) {
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  lu_table_template(clock_slew) {
    variable_1 : input_net_transition;
    index_1("0,0.1,0.4");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.1,0.4");
    index_2("0,0.1,0.4");
  }
  lu_table_template(output_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.4");
    index_2("0.001,0.04,0.3");
  }
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("block") {
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(clock_slew) {
 values("2.00,2.05,2.20");
        }
        cell_fall(clock_slew) {
 values("2.01,2.06,2.21");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_slew) {
 values("2.60,2.65,2.80");
        }
        cell_fall(clock_slew) {
 values("2.62,2.67,2.82");
        }
      }
    }
    pin("valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
 values("1.50,1.48,1.40",\\
 "1.52,1.50,1.42",\\
 "1.60,1.58,1.50");
        }
        fall_constraint(check) {
 values("1.55,1.53,1.45",\\
 "1.57,1.55,1.47",\\
 "1.65,1.63,1.55");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
 values("-1.20,-1.18,-1.10",\\
 "-1.22,-1.20,-1.12",\\
 "-1.30,-1.28,-1.20");
        }
        fall_constraint(check) {
 values("-1.25,-1.23,-1.15",\\
 "-1.27,-1.25,-1.17",\\
 "-1.35,-1.33,-1.25");
        }
      }
    }
    pin("ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(output_delay) {
 values("3.00,3.10,3.60",\\
 "3.20,3.30,3.80");
        }
        cell_fall(output_delay) {
 values("2.90,3.00,3.50",\\
 "3.10,3.20,3.70");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(output_delay) {
 values("3.10,3.20,3.70",\\
 "3.30,3.40,3.90");
        }
        cell_fall(output_delay) {
 values("3.00,3.10,3.60",\\
 "3.20,3.30,3.80");
        }
      }
    }
  }
}
"""

# Flat figures at zero slews and 20 fF, as the flat run writes them. The model's values there are 3.1487 (late
# rise), 3.0487 (late fall), 3.0487 (early rise) and 2.9487 (early fall) for ready.
FLAT = """figure\tport\tedge\tvalue_ns\tcell\tlibrary
insertion_min\tclk\trise\t2.02000\tRM_IHPSG13_1P_512x64_c2_bm_bist\tRM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C
insertion_max\tclk\trise\t2.63000\tsg13g2_dfrbpq_1\tsg13g2_stdcell_slow_1p08V_125C
clock_to_output_max\tready\trise\t3.16000\tsg13g2_dfrbpq_1\tsg13g2_stdcell_slow_1p08V_125C
clock_to_output_max\tready\tfall\t3.06000\tsg13g2_dfrbpq_1\tsg13g2_stdcell_slow_1p08V_125C
clock_to_output_min\tready\trise\t3.04000\tsg13g2_dfrbpq_1\tsg13g2_stdcell_slow_1p08V_125C
clock_to_output_min\tready\tfall\t2.96000\tsg13g2_dfrbpq_1\tsg13g2_stdcell_slow_1p08V_125C
setup\tvalid\trise\t-1.21000\tsg13g2_dfrbpq_1\tsg13g2_stdcell_slow_1p08V_125C
setup\tvalid\tfall\t-1.24000\tsg13g2_dfrbpq_1\tsg13g2_stdcell_slow_1p08V_125C
hold\tvalid\trise\t1.49000\tsg13g2_dfrbpq_1\tsg13g2_stdcell_slow_1p08V_125C
hold\tvalid\tfall\t1.56000\tsg13g2_dfrbpq_1\tsg13g2_stdcell_typ_1p20V_25C
"""


def run(tmp_path, liberty=LIBERTY, flat=FLAT):
    (tmp_path / "block.lib").write_text(liberty)
    (tmp_path / "flat.tsv").write_text(flat)
    return subprocess.run(
        [sys.executable, str(CHECK), "--liberty", str(tmp_path / "block.lib"), "--flat", str(tmp_path / "flat.tsv"),
         "--corner", "slow", "--inputs", "valid", "--outputs", "ready", "--load", "0.020", "--tolerance", "0.05",
         "--tolerance-share", "0.05", "--estimate-cells", "RM_IHPSG13_*", "--report", str(tmp_path / "report.tsv")],
        capture_output=True, text=True)


def scaled(text, start, factor):
    """The model with the values of the first table after 'start' scaled."""
    head, tail = text.split(start, 1)
    opening = tail.index("values(")
    closing = tail.index(");", opening)
    table = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) * factor:.4f}", tail[opening:closing])
    return head + start + tail[:opening] + table + tail[closing:]


def test_matching_model_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS slow: 10 figures within tolerance" in result.stdout
    report = (tmp_path / "report.tsv").read_text().splitlines()
    assert len(report) == 11


def test_memory_and_typical_figures_are_estimates(tmp_path):
    result = run(tmp_path)
    assert "insertion_min clk rise" in result.stdout and "rests on RM_IHPSG13_1P_512x64_c2_bm_bist" in result.stdout
    assert "hold valid fall" in result.stdout and "rests on sg13g2_dfrbpq_1" in result.stdout


def test_scaled_setup_arc_fails(tmp_path):
    damaged = scaled(LIBERTY, "timing_type : setup_rising;", 1.2)
    assert damaged != LIBERTY
    result = run(tmp_path, liberty=damaged)
    assert result.returncode == 1
    assert "OUT setup valid rise" in result.stdout
    assert "FAIL slow: 1 of 10 figures out of tolerance" in result.stdout


def test_scaled_clock_to_output_fails(tmp_path):
    damaged = scaled(LIBERTY, 'sdf_cond : "1\'b1";', 1.1)
    result = run(tmp_path, liberty=damaged)
    assert result.returncode == 1
    assert "OUT clock_to_output_min ready rise" in result.stdout


def test_missing_arc_fails(tmp_path):
    damaged = LIBERTY.replace("timing_type : max_clock_tree_path;", "timing_type : combinational;")
    result = run(tmp_path, liberty=damaged)
    assert result.returncode == 1
    assert "0 max_clock_tree_path arcs" in result.stdout


def test_missing_pin_fails(tmp_path):
    result = run(tmp_path, flat=FLAT.replace("\tready\t", "\tbusy\t", 1))
    assert result.returncode == 1
    assert "busy: no such pin in the model" in result.stdout
    assert "no flat figure" in result.stdout


def test_unreadable_flat_line_fails(tmp_path):
    result = run(tmp_path, flat=FLAT + "setup valid rise\n")
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_unreadable_model_fails(tmp_path):
    result = run(tmp_path, liberty=LIBERTY.replace("cell (\"block\") {", "cell (\"block\") "))
    assert result.returncode == 1
    assert "FAIL slow: Liberty" in result.stdout


def test_missing_model_file_fails(tmp_path):
    (tmp_path / "flat.tsv").write_text(FLAT)
    result = subprocess.run(
        [sys.executable, str(CHECK), "--liberty", str(tmp_path / "absent.lib"), "--flat", str(tmp_path / "flat.tsv"),
         "--corner", "fast", "--load", "0.02", "--tolerance", "0.05", "--tolerance-share", "0.05"],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot read" in result.stdout
