name,figure,value
ifm_lane,bench_tile_cycles,1152
ifm_lane,cell_area_um2,5399.48
ifm_lane,core_area_um2,9818.17
ifm_lane,die_area_um2,19448.1
ifm_lane,excepted_endpoints,0
ifm_lane,exceptions,2
ifm_lane,hold_slack_ns,0.007485
ifm_lane,period_ns,0.941
ifm_lane,power_mw,58.0713
ifm_lane,setup_slack_ns,0.019647
ifm_lane,synth_cells,31976
ifm_lane,timed_endpoints,24130
ifm_lane,wire_length_um,272695
ifm_top,bench_tile_cycles,1152
ifm_top,cell_area_um2,3527.67
ifm_top,core_area_um2,121353
ifm_top,die_area_um2,122952
ifm_top,excepted_endpoints,308
ifm_top,exceptions,8
ifm_top,hold_slack_ns,0.005407
ifm_top,max_delays_ns,0.941
ifm_top,period_ns,0.941
ifm_top,power_mw,259.054
ifm_top,setup_slack_ns,0.087228
ifm_top,synth_cells,13727
ifm_top,timed_endpoints,23875
ifm_top,wire_length_um,405059
