"""The hand-off SDC check on a small block: it passes a complete SDC and fails damaged ones."""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "verify/handoff/wrapper.py"
CHECK = ROOT / "verify/handoff/check_sdc.tcl"
COMPARE = ROOT / "verify/handoff/compare_slacks.py"

LIBERTY = """library (block_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("block") {
    area : 100.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin("valid") {
      direction : input;
      capacitance : 0.01;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.30"); }
        fall_constraint(scalar) { values("0.30"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.10"); }
        fall_constraint(scalar) { values("0.10"); }
      }
    }
    bus("data") {
      bus_type : data;
      direction : input;
      capacitance : 0.01;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.40"); }
        fall_constraint(scalar) { values("0.40"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.20"); }
        fall_constraint(scalar) { values("0.20"); }
      }
    }
    pin("ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("1.00"); }
        cell_fall(scalar) { values("1.10"); }
        rise_transition(scalar) { values("0.10"); }
        fall_transition(scalar) { values("0.10"); }
      }
    }
  }
}
"""

SDC = """# block, hand-off constraints
create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_load 0.020 [all_outputs]
set_input_delay -clock clk -max 2.0 [get_ports {valid data[*]}]
set_input_delay -clock clk -min 0.5 [get_ports {valid data[*]}]
set_output_delay -clock clk -max 1.5 [get_ports ready]
set_output_delay -clock clk -min -0.5 [get_ports ready]
"""


def wrapper(tmp_path):
    (tmp_path / "block.lib").write_text(LIBERTY)
    result = subprocess.run([sys.executable, str(WRAPPER), str(tmp_path / "block.lib"), str(tmp_path / "wrapper.v"),
                             "--cell", "block"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return (tmp_path / "wrapper.v").read_text()


def check(tmp_path, sdc):
    wrapper(tmp_path)
    (tmp_path / "block.sdc").write_text(sdc)
    environment = {"SDC_CHECK_SDC": str(tmp_path / "block.sdc"), "SDC_CHECK_LIB": str(tmp_path / "block.lib"),
                   "SDC_CHECK_NETLIST": str(tmp_path / "wrapper.v"), "SDC_CHECK_TOP": "block_wrapper"}
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(CHECK)],
                            capture_output=True, text=True, env={**os.environ, **environment}, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_wrapper_has_the_block_ports(tmp_path):
    text = wrapper(tmp_path)
    assert "module block_wrapper (clk, valid, data, ready);" in text
    assert "  input [1:0] data;" in text
    assert "  output ready;" in text
    assert "    .data(data)" in text


def test_complete_sdc_passes(tmp_path):
    status, output = check(tmp_path, SDC)
    assert status == 0, output
    assert "PASS block.sdc on block.lib: 3 inputs and 1 outputs with delays" in output
    assert "inputs  setup worst slack +2.600 ns at data[0]" in output
    assert "outputs hold  worst slack +0.500 ns at ready" in output


def test_source_of_a_missing_file_fails(tmp_path):
    status, output = check(tmp_path, SDC + f"source {tmp_path}/missing.tcl\n")
    assert status != 0
    assert "couldn't read file" in output


def test_unknown_command_fails(tmp_path):
    status, output = check(tmp_path, SDC + "at_mean_arrival clk\n")
    assert status != 0
    assert 'invalid command name "at_mean_arrival"' in output


def test_warning_fails(tmp_path):
    status, output = check(tmp_path, SDC + "set_load 0.01 [get_ports nothere]\n")
    assert status != 0
    assert "not found" in output


def test_port_without_delay_fails(tmp_path):
    status, output = check(tmp_path, SDC.replace("set_output_delay -clock clk -max 1.5 [get_ports ready]\n", "")
                           .replace("set_output_delay -clock clk -min -0.5 [get_ports ready]\n", ""))
    assert status != 0
    assert "missing set_output_delay" in output


def test_empty_sdc_fails(tmp_path):
    status, output = check(tmp_path, "")
    assert status != 0
    assert "missing or empty" in output


def compare(tmp_path, numbers):
    header = "port\tcheck\tslack_ns\n"
    (tmp_path / "reference.tsv").write_text(header + "valid\tsetup\t1.2345\nvalid\thold\t-\nready\tsetup\t0.5000\n")
    (tmp_path / "numbers.tsv").write_text(header + numbers)
    return subprocess.run([sys.executable, str(COMPARE), str(tmp_path / "reference.tsv"), str(tmp_path / "numbers.tsv"),
                           "--tolerance", "0.0002"], capture_output=True, text=True)


def test_compare_passes_within_tolerance(tmp_path):
    result = compare(tmp_path, "valid\tsetup\t1.2346\nvalid\thold\t-\nready\tsetup\t0.5000\n")
    assert result.returncode == 0, result.stdout
    assert "PASS: 2 port checks compared" in result.stdout


def test_compare_fails_on_a_difference(tmp_path):
    result = compare(tmp_path, "valid\tsetup\t1.2345\nvalid\thold\t-\nready\tsetup\t0.4990\n")
    assert result.returncode == 1
    assert "differs: ready setup" in result.stdout


def test_compare_fails_on_a_lost_path(tmp_path):
    result = compare(tmp_path, "valid\tsetup\t1.2345\nvalid\thold\t0.1000\nready\tsetup\t0.5000\n")
    assert result.returncode == 1
    assert "differs: valid hold" in result.stdout
