name,figure,value
nara_occ,bench_evictions,4405
nara_occ,bench_frame_start_ns,431
nara_occ,bench_grid_valid_ns,9187
nara_occ,bench_warp_cycles,8231
nara_occ,cell_area_um2,6104.86
nara_occ,core_area_um2,90256
nara_occ,die_area_um2,91560.1
nara_occ,excepted_endpoints,16662
nara_occ,exceptions,13
nara_occ,hold_slack_ns,0.004054
nara_occ,max_delays_ns,10.943
nara_occ,period_ns,0.943
nara_occ,power_mw,223.654
nara_occ,setup_slack_ns,0.005376
nara_occ,synth_cells,30595
nara_occ,timed_endpoints,41681
nara_occ,wire_length_um,466726
nara_occ_eco,bench_cull_margin,0
nara_occ_eco,bench_evictions,4405
nara_occ_eco,bench_frame_start_ns,431
nara_occ_eco,bench_grid_valid_ns,9187
nara_occ_eco,bench_occluded_fraction,1
nara_occ_eco,bench_warp_cycles,8231
nara_occ_eco,cell_area_um2,6203.09
nara_occ_eco,core_area_um2,90256
nara_occ_eco,die_area_um2,91560.1
nara_occ_eco,excepted_endpoints,16950
nara_occ_eco,exceptions,13
nara_occ_eco,hold_slack_ns,0.00409
nara_occ_eco,max_delays_ns,10.943
nara_occ_eco,period_ns,0.943
nara_occ_eco,power_mw,223.728
nara_occ_eco,setup_slack_ns,0.006846
nara_occ_eco,synth_cells,31027
nara_occ_eco,timed_endpoints,42241
nara_occ_eco,wire_length_um,505343
occ_tile,bench_evictions,4405
occ_tile,bench_frame_start_ns,431
occ_tile,bench_grid_valid_ns,9187
occ_tile,bench_warp_cycles,8231
occ_tile,cell_area_um2,4222.28
occ_tile,core_area_um2,6552.84
occ_tile,die_area_um2,6928.42
occ_tile,excepted_endpoints,0
occ_tile,exceptions,1
occ_tile,hold_slack_ns,0.013316
occ_tile,period_ns,0.943
occ_tile,power_mw,10.6135
occ_tile,setup_slack_ns,0.00872
occ_tile,synth_cells,26610
occ_tile,timed_endpoints,17835
occ_tile,wire_length_um,151259
