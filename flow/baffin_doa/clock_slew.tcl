# baffin_doa clock slew repair on the routed top

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 5_route "" 1
source $flow_dir/route.tcl
set_propagated_clock [all_clocks]
lassign [split $route_layers -] bottom top
routing_layers

set reports $results/reports
file mkdir $reports

# The trunk, the branches and the buffers ahead of the gates were sized on estimated wires. The repair reads the
# extracted wires with sign-off's scale at the slow corner and strengthens the driver of any clock net that ends
# over the target, the trunk's and branches' own buffers included.
source $flow_dir/../common/parasitics.tcl
use_lef_cut_resistances $::env(TECH_LEF)
source $flow_dir/../common/clock_slew.tcl
repair_clock_slew $clock_port $clock_slew_target $::env(RCX_RULES) $bottom $top $diode_cell $antenna_margin \
  $reports/5_clock_slew.txt $reports
check_antennas -report_file $reports/5_clock_slew_antenna.txt

save_stage 5_clock_slew
