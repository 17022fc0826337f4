# Rotation tile: outline, rows, tracks and pins

source flow/common/stage.tcl

read_kit
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design rot_tile
read_constraints

# outline and pin places from floorplan.py
source $::env(STAGE_DIR)/outline.tcl

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
make_tracks

foreach pin $pins {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

save_stage 2_floorplan
