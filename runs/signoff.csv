name,figure,value
ifm_lane,bench_tile_cycles,1151
ifm_lane,cell_area_um2,5944.03
ifm_lane,core_area_um2,10491.4
ifm_lane,die_area_um2,20128.5
ifm_lane,excepted_endpoints,0
ifm_lane,exceptions,2
ifm_lane,hold_slack_ns,0.003235
ifm_lane,period_ns,0.8
ifm_lane,power_mw,37.2038
ifm_lane,setup_slack_ns,0.016037
ifm_lane,standard_cell_power_mw,7.59803
ifm_lane,synth_cells,33739
ifm_lane,timed_endpoints,26998
ifm_lane,wire_length_um,289847
ifm_top,bench_tile_cycles,1151
ifm_top,cell_area_um2,3588.56
ifm_top,core_area_um2,125218
ifm_top,die_area_um2,126876
ifm_top,excepted_endpoints,308
ifm_top,exceptions,8
ifm_top,hold_slack_ns,0.006267
ifm_top,max_delays_ns,0.8
ifm_top,period_ns,0.8
ifm_top,power_mw,166.335
ifm_top,setup_slack_ns,0.053701
ifm_top,standard_cell_power_mw,12.5554
ifm_top,synth_cells,13089
ifm_top,timed_endpoints,26285
ifm_top,wire_length_um,482701
ifm_top_eco,bench_tile_cycles,1151
ifm_top_eco,cell_area_um2,3588.56
ifm_top_eco,core_area_um2,125218
ifm_top_eco,die_area_um2,126876
ifm_top_eco,excepted_endpoints,308
ifm_top_eco,exceptions,8
ifm_top_eco,hold_slack_ns,0.006261
ifm_top_eco,max_delays_ns,0.8
ifm_top_eco,period_ns,0.8
ifm_top_eco,power_mw,166.335
ifm_top_eco,setup_slack_ns,0.023914
ifm_top_eco,standard_cell_power_mw,12.5559
ifm_top_eco,synth_cells,12975
ifm_top_eco,timed_endpoints,26289
ifm_top_eco,wire_length_um,483081
