# Rotation tile: supply rails and straps

source flow/common/stage.tcl

load_stage 3_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The Metal4 straps are the tile's supply pins, which the top's Metal5 crosses.
define_pdn_grid -name core -voltage_domains CORE -pins Metal4
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal4 -width $::env(STRAP_WIDTH) \
    -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
pdngen

save_stage 4_power_grid
