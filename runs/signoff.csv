name,figure,value
rot_tile,bench_cycles,9176
rot_tile,bench_cycles_per_update,10
rot_tile,bench_spacing16_cycles_per_update,10
rot_tile,bench_spacing1_cycles_per_update,60
rot_tile,bench_spacing6_cycles_per_update,10
rot_tile,bench_spacing8_cycles_per_update,10
rot_tile,cell_area_um2,444161
rot_tile,core_area_um2,698842
rot_tile,die_area_um2,698842
rot_tile,excepted_endpoints,0
rot_tile,exceptions,4
rot_tile,hold_slack_ns,0.047038
rot_tile,period_ns,8.5
rot_tile,power_mw,29.3884
rot_tile,setup_slack_ns,0.608924
rot_tile,synth_cells,17208
rot_tile,timed_endpoints,19068
rot_tile,wire_length_um,852204
