# baffin_doa layout settings, by stage

# Design
set design baffin_doa
set tile_master rot_tile
set factor_master RM_IHPSG13_1P_512x64_c2_bm_bist
set buffer_master RM_IHPSG13_1P_256x64_c2_bm_bist
set site_name CoreSite

# Floorplan
set die_aspect 2.0
set core_utilization 0.52
set core_margin 15.12
set tile_channel 40.0
set end_strip_min 40.0
set feed_band 80.0
set macro_halo 4.0
set capture_reach 50.0
set pin_pitch 4.0
set south_pin_pitch 2.4

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_pitch 30.24
set topmetal2_width 4.0
set topmetal2_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 15.12

# Placement
set stage_threads 4
set place_density 0.60
set place_threads 8

# Scan
set scan_chains {16 17 18 19}
set scan_flops {sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2}
