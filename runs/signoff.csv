name,figure,value
ondol_tile,bench_tile_latency_cycles,20
ondol_tile,cell_area_um2,7508.82
ondol_tile,core_area_um2,12350.3
ondol_tile,die_area_um2,12835.1
ondol_tile,excepted_endpoints,0
ondol_tile,exceptions,3
ondol_tile,hold_slack_ns,0.009206
ondol_tile,period_ns,0.94354
ondol_tile,power_mw,19.4103
ondol_tile,setup_slack_ns,0.000492
ondol_tile,synth_cells,56562
ondol_tile,timed_endpoints,24059
ondol_tile,wire_length_um,222921
