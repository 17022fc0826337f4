# baffin_doa, functional mode

# Clock
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan is off in functional use, so the scan muxes and the test enables of the clock gates are held.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Transition limits
# Data nets stay below the cells' 1.26 ns table point, and clock pins under
# 150 ps at the typical corner, with room for the extraction.
set_max_transition 1.0 [current_design]
set_max_transition 0.2 -clock_path [get_clocks clk]

# Budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Snapshot port
set snapshot_inputs [get_ports {snapshot_valid snapshot_first snapshot_last snapshot_data[*]}]
set snapshot_outputs [get_ports snapshot_ready]
set_input_delay {*}$outside -max 3.4 $snapshot_inputs
set_input_delay {*}$outside -min 0.0 $snapshot_inputs
set_output_delay {*}$outside -max 3.4 $snapshot_outputs
set_output_delay {*}$outside -min 0.0 $snapshot_outputs

# Result port
set result_inputs [get_ports result_ready]
set result_outputs [get_ports {result_valid result_last result_data[*]}]
set_input_delay {*}$outside -max 4.25 $result_inputs
set_input_delay {*}$outside -min 0.0 $result_inputs
set_output_delay {*}$outside -max 4.25 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# Test ports
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 4.25 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.25 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# Reset
# rst_n asserts asynchronously and reaches only the two-stage synchronizer. It keeps the 4.25 ns budget of the other
# ports, and its path is bounded with no clock latency, as for any asynchronous input. The bound counts from the
# registers' mean clock arrival (about 3.5 ns at the slow corner) and must also hold the removal delay cell ahead of
# the synchronizer (0.27 ns) and its recovery time (0.23 ns), so it takes about 8.3 ns however short the wire is. None of
# these follows our clock, since the synchronizer retimes the release, so the bound stays at release 1.0's 8.5 ns.
set_input_delay {*}$outside -max 4.25 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer retimes the release, so a hold or removal check against the pin means nothing.
set_false_path -hold -from [get_ports rst_n]
