# Rotation tile, scan shift

set period 40.0

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds test_mode high, so every clock gate is open, and scan_en high,
# so every scan flop takes its chain input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Transition limits
# Data nets stay below the cells' 1.26 ns table point, and clock pins under
# 150 ps at the typical corner, with room for the extraction.
set_max_transition 1.0 [current_design]
set_max_transition 0.2 -clock_path [get_clocks clk]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port gets a quarter of the shift period outside the tile. The hold
# convention is that of the functional mode.
set scan_ports_in [get_ports {scan_in* test_mode scan_en}]
set_input_delay {*}$outside -max 10.0 $scan_ports_in
set_input_delay {*}$outside -min -0.3 $scan_ports_in
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.3 [get_ports scan_out*]

# functional ports
set functional_in [get_ports {rst_n tile_index* eastward_in_* westward_in_* factor_read_data*}]
set functional_out [get_ports {eastward_out_* westward_out_* factor_request factor_write factor_readout factor_slot* factor_word* factor_address* factor_write_data*}]
set_input_delay {*}$outside -max 10.0 $functional_in
set_input_delay {*}$outside -min -0.3 $functional_in
set_output_delay {*}$outside -max 10.0 $functional_out
set_output_delay {*}$outside -min 0.3 $functional_out
