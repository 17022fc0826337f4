# Rotation tile, functional mode

set period 8.0

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in functional mode: test_mode keeps the clock gates on their
# enables and scan_en keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Crossings between tiles are registered on both sides. The launching tile
# keeps 1.7 ns from its clock to the pin. The capturing tile gets half the
# period after its pin, because it must also pad the hold of an input that
# may change 0.3 ns before the mean clock arrival, and a delay cell that holds
# that at the fast corner is 2.6 times slower at the slow one. The channel
# between two tiles is under 40 um and takes the remaining 2.05 ns with room.
set crossing_in [get_ports {eastward_in_* westward_in_*}]
set crossing_out [get_ports {eastward_out_* westward_out_*}]
set_input_delay {*}$outside -max [expr {$period / 2}] $crossing_in
set_input_delay {*}$outside -min -0.3 $crossing_in
set_output_delay {*}$outside -max [expr {$period - 1.7}] $crossing_out
set_output_delay {*}$outside -min 0.3 $crossing_out

# Factor memory access. The memory's clock leads ours by 0.2 to 0.3 ns, and
# the top gates the enables once on the way. The tile holds these outputs
# until 0.3 ns after the mean clock arrival, and the top pads the rest of the
# memory's hold on its own short wire.
set memory_out [get_ports {factor_request factor_write factor_address* factor_write_data*}]
set_output_delay {*}$outside -max 2.0 $memory_out
set_output_delay {*}$outside -min -0.3 $memory_out

# readout fields, registered in the top's collector
set readout_out [get_ports {factor_readout factor_slot* factor_word*}]
set_output_delay {*}$outside -max [expr {$period - 1.7}] $readout_out
set_output_delay {*}$outside -min 0.3 $readout_out

# read word, from the capture register at the memory
set read_in [get_ports factor_read_data*]
set_input_delay {*}$outside -max 2.0 $read_in
set_input_delay {*}$outside -min -0.3 $read_in

# synchronized reset
set_input_delay {*}$outside -max 3.4 [get_ports rst_n]
set_input_delay {*}$outside -min -0.3 [get_ports rst_n]

# tile position, tied at the top, so it settles at power-up
set_input_delay {*}$outside -max 0.5 [get_ports tile_index*]
set_input_delay {*}$outside -min 0.0 [get_ports tile_index*]

# scan ports, idle here
set scan_in_ports [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {$period / 2}] $scan_in_ports
set_input_delay {*}$outside -min -0.3 $scan_in_ports
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.3 [get_ports scan_out*]
