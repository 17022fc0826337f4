# Rotation tile: clock slew repair on the routed tile

source flow/common/stage.tcl

set ::clock_tree_built 1
load_stage 11_antenna
source flow/rot_tile/routing_layers.tcl
set_propagated_clock [all_clocks]

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# The clock tree stage makes the buffers ahead of the gates smaller until their
# own outputs reach the slew aim on estimated wires. The farthest loads of a
# leaf net can then end over the SDC's 0.2 ns on clock paths once the wires are
# extracted and scaled as sign-off scales them. The repair strengthens those
# nets' drivers (flow/common/clock_slew.tcl).
source flow/common/parasitics.tcl
use_lef_cut_resistances $::env(TECH_LEF)
source flow/common/clock_slew.tcl
repair_clock_slew clk $::env(CLOCK_SLEW_TARGET) $::env(RCX_RULES) $::env(MIN_ROUTING_LAYER) \
    $::env(MAX_ROUTING_LAYER) $::env(DIODE_CELL) $::env(ANTENNA_MARGIN) $reports/11_clock_slew.txt $reports
check_antennas -report_file $reports/11_clock_slew.antenna.txt

save_stage 11_clock_slew
