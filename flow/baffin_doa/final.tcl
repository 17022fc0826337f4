# baffin_doa filler cells and the final layout

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 5_route "" 1

# Plain fillers only, because the decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $results/reports/6_final_antenna.txt

save_stage 6_final
write_verilog $results/6_final.v
