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
# The machine is shared, so every stage runs on the thread count that make passes (TOP_THREADS).
set stage_threads [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 4}]
set place_density 0.60
set place_threads $stage_threads

# Clock tree
set clock_port clk
set clock_gate_cell sg13g2_slgcp_1
set trunk_buffer sg13g2_buf_8
set trunk_spacing 400.0
# Buffers from the port to the root, from the root to each half and from a half to each tap. The tiles' gates and
# their buffers add 0.34 ns after the tap, so the trunk gave up a root buffer and both tap buffers to keep
# release 2.1's arrival at the tiles' clk pins (run 051).
set trunk_root_stages 4
set trunk_half_stages 3
set trunk_tap_stages 0
# Release 2.1's common target for the top's register groups and the tiles' registers at the slow corner (run 047)
set clock_target 3.300
# Tiles' clock gates
set tile_clock_buffer sg13g2_buf_4
set tile_gate_gap 3.0
set tile_gate_spacing 6.0
# Least arrival at the tiles' clk pins at the slow corner, as this stage estimates it, from release 2.1's
# estimates (1.694 to 1.709 ns, run 047); an earlier pin is delayed ahead of its gate
set tile_clock_arrival 1.709
set delay_buffer sg13g2_buf_2
# delay cells with their first guess of a step at the slow corner, for the chains ahead of the gates
set delay_trim 0.12
set delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.3}
set group_buffer sg13g2_buf_4
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cluster_size 8
set cluster_diameter 160.0
set memory_lead 0.25
set memory_input_lead 0.3
set group_share 0.97
# Buffers ahead of the gates are made smaller after the tree, as in the tile
set clock_slew_aim 0.2
set clock_ahead_spread 0.1
# Clock slew repair on the routed top: every clock net ends below this at the slow corner on extracted wires with
# sign-off's capacitance scale, 0.01 ns under the SDC's 0.2 ns on clock paths
set clock_slew_target 0.19
set reset_port rst_n
set reset_delay_cell sg13g2_dlygate4sd1_1
# At 0.42 ns the synchronizer was the earliest of all flops and memories, 0.741 ns before the latest in flat timing
# against the 0.7 ns skew limit (run 031); removal in scan shift at the fast corner had 0.10 ns to give.
set reset_lead 0.30

# Repair
# Sign-off times the slow corner on about 11% more RC than the nominal rules that the flow extracts with, and the
# collector's long paths lost 0.21 ns to that, so every setup repair aims this much higher. Timed on the kit's own
# Liberty (run 029), 0.3 left the collector's worst path at +0.002 ns.
set setup_margin 0.45
set hold_margin 0.1
# Sign-off also scales the slow corner's capacitance by 1.12, and a memory output extracted at 59 fF read 65.7 fF
# against its 64 fF limit there.
set cap_margin 15
# The same 1.12 reaches the transition of a long net: one at 0.97 ns in the flow read 1.03 ns against the 1.0 ns
# limit at sign-off.
set slew_margin 15
# Repair buffers and inverters are no smaller than size 2. The repair after the detailed route times the wires as
# extracted, without sign-off's 1.12 on the slow corner's capacitance, and the collector's worst path, a chain of
# size 1 repair buffers and inverters on long nets, read +0.47 ns there and +0.07 ns with the 1.12 (release 1.2's
# first layouts).
set repair_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dll* sg13g2_dlh* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_buf_1 sg13g2_inv_1}

# Routing
set route_layers Metal1-Metal5
set clock_layers Metal2-Metal5
# Metal4 carries most of the wires up through the channels between the factor memories, where one edge stayed a
# track short at 0.1 and, in another placement, at 0.05, so it keeps its full capacity.
set layer_adjustments {Metal1 0.4 Metal2 0.4 Metal3 0.2 Metal4 0.0 Metal5 0.1}
# Gcell edges that may end a global route over the reduced capacity, each with free tracks left
set reduced_capacity_edges 8
set diode_cell sg13g2_antennanp
# A net into or out of a tile gets a diode beside the tile only if its pins span more than this. The smallest gate
# on such a net is a tile's input buffer (0.18 um2), which the cumulative ratio of 200 allows 36 um2 of metal,
# about 180 um of wire of the least width: enough for a route half as long again as the span and the tile's own
# wire to its pin.
set antenna_span 120.0
set antenna_margin 10
set sram_antenna_length 150.0
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
# Rows further than this from any other cell keep no filler cell, so that the large empty areas take Activ and
# GatPoly fill shapes, which leak nothing and hold more Activ than a filler (fill_8 covers 0.29 of its area)
set fill_zone_clearance 10.0
set fill_zone_min_width 6.0

# Scan
set scan_chains {16 17 18 19}
set scan_flops {sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2}
set scan_group_penalty 100.0
