name,figure,value
baffin_doa,bench_cycles,9176
baffin_doa,bench_cycles_per_update,10
baffin_doa,bench_spacing16_cycles_per_update,10
baffin_doa,bench_spacing1_cycles_per_update,60
baffin_doa,bench_spacing6_cycles_per_update,10
baffin_doa,bench_spacing8_cycles_per_update,10
baffin_doa,cell_area_um2,450973
baffin_doa,core_area_um2,7.43179e+06
baffin_doa,die_area_um2,7.60874e+06
baffin_doa,excepted_endpoints,8
baffin_doa,exceptions,6
baffin_doa,hold_slack_ns,0.083643
baffin_doa,max_delays_ns,8.5
baffin_doa,period_ns,8.5
baffin_doa,power_mw,140.301
baffin_doa,setup_slack_ns,0.159974
baffin_doa,synth_cells,12050
baffin_doa,timed_endpoints,23724
baffin_doa,wire_length_um,1.90877e+06
rot_tile,bench_cycles,9176
rot_tile,bench_cycles_per_update,10
rot_tile,bench_spacing16_cycles_per_update,10
rot_tile,bench_spacing1_cycles_per_update,60
rot_tile,bench_spacing6_cycles_per_update,10
rot_tile,bench_spacing8_cycles_per_update,10
rot_tile,cell_area_um2,438588
rot_tile,core_area_um2,692869
rot_tile,die_area_um2,692869
rot_tile,excepted_endpoints,0
rot_tile,exceptions,4
rot_tile,hold_slack_ns,0.008588
rot_tile,period_ns,8.5
rot_tile,power_mw,28.2965
rot_tile,setup_slack_ns,0.768801
rot_tile,synth_cells,16488
rot_tile,timed_endpoints,19068
rot_tile,wire_length_um,836189
