# baffin_doa placement repair and legalization

source [file join [file dirname [info script]] load.tcl]
load_stage 3_scan
set_thread_count $place_threads

# Repair
estimate_parasitics -placement
repair_design
# The reset reaches the tiles through its bypass only in scan test, at the slow shift clock. Once test_mode has its
# buffer tree, timing repair therefore holds it in functional mode, and leaves scan_en free for the shift paths.
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.1

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
