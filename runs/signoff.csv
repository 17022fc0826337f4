name,figure,value
baffin_doa,bench_cycles,9176
baffin_doa,bench_cycles_per_update,10
baffin_doa,bench_spacing16_cycles_per_update,10
baffin_doa,bench_spacing1_cycles_per_update,60
baffin_doa,bench_spacing6_cycles_per_update,10
baffin_doa,bench_spacing8_cycles_per_update,10
baffin_doa,cell_area_um2,470915
baffin_doa,core_area_um2,7.48973e+06
baffin_doa,die_area_um2,7.66784e+06
baffin_doa,excepted_endpoints,8
baffin_doa,exceptions,6
baffin_doa,hold_slack_ns,0.043824
baffin_doa,max_delays_ns,8.5
baffin_doa,period_ns,8
baffin_doa,power_mw,148.846
baffin_doa,setup_slack_ns,0.31222
baffin_doa,synth_cells,12418
baffin_doa,timed_endpoints,23870
baffin_doa,wire_length_um,2.00648e+06
eco_counter_mode,bench_cycles,9176
eco_counter_mode,bench_cycles_per_update,10
eco_counter_mode,bench_spacing16_cycles_per_update,10
eco_counter_mode,bench_spacing1_cycles_per_update,60
eco_counter_mode,bench_spacing6_cycles_per_update,10
eco_counter_mode,bench_spacing8_cycles_per_update,10
eco_counter_mode,cell_area_um2,460155
eco_counter_mode,core_area_um2,7.48973e+06
eco_counter_mode,die_area_um2,7.66784e+06
eco_counter_mode,excepted_endpoints,8
eco_counter_mode,exceptions,6
eco_counter_mode,hold_slack_ns,0.053894
eco_counter_mode,max_delays_ns,8.5
eco_counter_mode,period_ns,8.5
eco_counter_mode,power_mw,139.666
eco_counter_mode,setup_slack_ns,0.210451
eco_counter_mode,synth_cells,12351
eco_counter_mode,timed_endpoints,23732
eco_counter_mode,wire_length_um,1.92783e+06
rot_tile,bench_cycles,9176
rot_tile,bench_cycles_per_update,10
rot_tile,bench_spacing16_cycles_per_update,10
rot_tile,bench_spacing1_cycles_per_update,60
rot_tile,bench_spacing6_cycles_per_update,10
rot_tile,bench_spacing8_cycles_per_update,10
rot_tile,cell_area_um2,443989
rot_tile,core_area_um2,698842
rot_tile,die_area_um2,698842
rot_tile,excepted_endpoints,0
rot_tile,exceptions,4
rot_tile,hold_slack_ns,0.027821
rot_tile,period_ns,8
rot_tile,power_mw,29.9049
rot_tile,setup_slack_ns,0.8258
rot_tile,synth_cells,16485
rot_tile,timed_endpoints,19068
rot_tile,wire_length_um,854164
