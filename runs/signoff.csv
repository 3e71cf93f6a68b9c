name,figure,value
ondol_tile,bench_tile_latency_cycles,20
ondol_tile,cell_area_um2,7883.45
ondol_tile,core_area_um2,12933
ondol_tile,die_area_um2,13429
ondol_tile,excepted_endpoints,0
ondol_tile,exceptions,3
ondol_tile,hold_slack_ns,0.011786
ondol_tile,period_ns,0.94354
ondol_tile,power_mw,19.4712
ondol_tile,setup_slack_ns,0.016478
ondol_tile,synth_cells,60054
ondol_tile,timed_endpoints,24059
ondol_tile,wire_length_um,225697
ondol_tile_vt,bench_tile_latency_cycles,20
ondol_tile_vt,cell_area_um2,7883.45
ondol_tile_vt,core_area_um2,12933
ondol_tile_vt,die_area_um2,13429
ondol_tile_vt,excepted_endpoints,0
ondol_tile_vt,exceptions,3
ondol_tile_vt,hold_slack_ns,0.011786
ondol_tile_vt,period_ns,0.94354
ondol_tile_vt,power_mw,19.1262
ondol_tile_vt,setup_slack_ns,0.012002
ondol_tile_vt,synth_cells,60054
ondol_tile_vt,timed_endpoints,24059
ondol_tile_vt,wire_length_um,225697
ondol_vce,bench_block_latency_cycles,327
ondol_vce,bench_cycles_per_tone,102
ondol_vce,cell_area_um2,2978.43
ondol_vce,core_area_um2,283148
ondol_vce,die_area_um2,285454
ondol_vce,excepted_endpoints,17
ondol_vce,exceptions,8
ondol_vce,hold_slack_ns,0.005112
ondol_vce,max_delays_ns,2.83062
ondol_vce,period_ns,0.94354
ondol_vce,power_mw,383.209
ondol_vce,setup_slack_ns,0.007233
ondol_vce,synth_cells,15485
ondol_vce,timed_endpoints,24470
ondol_vce,wire_length_um,382829
ondol_vce_vt,bench_block_latency_cycles,327
ondol_vce_vt,bench_cycles_per_tone,102
ondol_vce_vt,cell_area_um2,2978.43
ondol_vce_vt,core_area_um2,283148
ondol_vce_vt,die_area_um2,285454
ondol_vce_vt,excepted_endpoints,17
ondol_vce_vt,exceptions,8
ondol_vce_vt,hold_slack_ns,0.007049
ondol_vce_vt,max_delays_ns,2.83062
ondol_vce_vt,period_ns,0.94354
ondol_vce_vt,power_mw,377.549
ondol_vce_vt,setup_slack_ns,0.007246
ondol_vce_vt,synth_cells,15485
ondol_vce_vt,timed_endpoints,24470
ondol_vce_vt,wire_length_um,382829
