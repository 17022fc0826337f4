# baffin_doa, scan shift

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan test holds test_mode high throughout, which opens every clock gate and deselects the memories.
set_case_analysis 1 [get_ports test_mode]
# Only the shift itself is timed here. Capture runs at the shift period, and its paths are the functional ones.
set_case_analysis 1 [get_ports scan_en]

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

# Every port
# In scan test the reset bypasses its synchronizer and drives every flop and tile straight from the pin. The tester
# moves it on the shift clock, so it is timed as an ordinary input here, hold included.
set timed_inputs [get_ports {rst_n snapshot_valid snapshot_first snapshot_last snapshot_data[*] result_ready test_mode scan_en scan_in[*]}]
set timed_outputs [all_outputs]
set_input_delay {*}$outside -max 10.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 10.0 $timed_outputs
set_output_delay {*}$outside -min 0.0 $timed_outputs

