# baffin_doa global placement

source [file join [file dirname [info script]] load.tcl]
load_stage 2_floorplan
set_thread_count $place_threads

remove_buffers

source flow/common/ties.tcl
share_ties 8 24.0 tie

global_placement -density $place_density -timing_driven

save_stage 3_global_place
