name,figure,value
ifm_lane,bench_tile_cycles,1151
ifm_lane,cell_area_um2,5915.63
ifm_lane,core_area_um2,10547.5
ifm_lane,die_area_um2,20185.2
ifm_lane,excepted_endpoints,0
ifm_lane,exceptions,2
ifm_lane,hold_slack_ns,0.00713
ifm_lane,period_ns,0.8
ifm_lane,power_mw,64.6974
ifm_lane,setup_slack_ns,0.02307
ifm_lane,synth_cells,34561
ifm_lane,timed_endpoints,26902
ifm_lane,wire_length_um,297763
ifm_top,bench_tile_cycles,1151
ifm_top,cell_area_um2,3689.56
ifm_top,core_area_um2,125218
ifm_top,die_area_um2,126876
ifm_top,excepted_endpoints,308
ifm_top,exceptions,8
ifm_top,hold_slack_ns,0.00758
ifm_top,max_delays_ns,0.8
ifm_top,period_ns,0.8
ifm_top,power_mw,291.095
ifm_top,setup_slack_ns,0.047015
ifm_top,synth_cells,15063
ifm_top,timed_endpoints,26189
ifm_top,wire_length_um,471501
