# Rotation tile: filler cells and the final layout

source flow/common/stage.tcl

set ::clock_tree_built 1
load_stage 11_clock_slew

# plain fillers only, because the decap cells break Metal1 spacing (M1.b)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(STAGE_DIR)/reports/12_final.antenna.txt

save_stage 12_final
write_verilog $::env(STAGE_DIR)/12_final.v

# the final layout under the name that sign-off and the top read
write_def $::env(STAGE_DIR)/6_final.def
