# baffin_doa power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 and Metal5 both run across, so the rails drop straight from TopMetal1, as the platform's stock grid does.
# Its pitch leaves a strap of each net over every channel between the tiles.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$topmetal1_pitch / 4}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
  -offset [expr {$topmetal2_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macro grids
# The memories' and tiles' supply pins run upright on Metal4, so Metal5 straps at a fine pitch cross each of them.
# The 512x64 memory's VDD! stops 39 um above its bottom edge, below VDDARRAY!, so the pitch must hit both.
foreach {grid masters} [list memory_grid [list $factor_master $buffer_master] tile_grid [list $tile_master]] {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $masters -halo $macro_halo -grid_over_boundary
  add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen
