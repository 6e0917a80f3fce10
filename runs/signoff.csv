name,figure,value
ifm_lane,bench_tile_cycles,1151
ifm_lane,cell_area_um2,5943.1
ifm_lane,core_area_um2,10491.4
ifm_lane,die_area_um2,20128.5
ifm_lane,excepted_endpoints,0
ifm_lane,exceptions,2
ifm_lane,hold_slack_ns,0.00191
ifm_lane,period_ns,0.8
ifm_lane,power_mw,37.1895
ifm_lane,setup_slack_ns,0.016378
ifm_lane,standard_cell_power_mw,7.58372
ifm_lane,synth_cells,33739
ifm_lane,timed_endpoints,26998
ifm_lane,wire_length_um,289478
ifm_top,bench_tile_cycles,1151
ifm_top,cell_area_um2,3578.21
ifm_top,core_area_um2,125218
ifm_top,die_area_um2,126876
ifm_top,excepted_endpoints,308
ifm_top,exceptions,8
ifm_top,hold_slack_ns,0.005158
ifm_top,max_delays_ns,0.8
ifm_top,period_ns,0.8
ifm_top,power_mw,166.295
ifm_top,setup_slack_ns,0.037165
ifm_top,standard_cell_power_mw,12.5731
ifm_top,synth_cells,12937
ifm_top,timed_endpoints,26285
ifm_top,wire_length_um,485021
ifm_top_eco,bench_tile_cycles,1151
ifm_top_eco,cell_area_um2,3578.21
ifm_top_eco,core_area_um2,125218
ifm_top_eco,die_area_um2,126876
ifm_top_eco,excepted_endpoints,316
ifm_top_eco,exceptions,8
ifm_top_eco,hold_slack_ns,0.005158
ifm_top_eco,max_delays_ns,0.8
ifm_top_eco,period_ns,0.8
ifm_top_eco,power_mw,166.296
ifm_top_eco,setup_slack_ns,0.026349
ifm_top_eco,standard_cell_power_mw,12.5742
ifm_top_eco,synth_cells,12975
ifm_top_eco,timed_endpoints,26295
ifm_top_eco,wire_length_um,485590
