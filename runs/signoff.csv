name,figure,value
ifm_lane,bench_tile_cycles,1151
ifm_lane,cell_area_um2,5898.57
ifm_lane,core_area_um2,10379.2
ifm_lane,die_area_um2,20015.1
ifm_lane,excepted_endpoints,0
ifm_lane,exceptions,2
ifm_lane,hold_slack_ns,0.002703
ifm_lane,period_ns,0.8
ifm_lane,power_mw,37.2167
ifm_lane,setup_slack_ns,0.008039
ifm_lane,standard_cell_power_mw,7.61368
ifm_lane,synth_cells,33739
ifm_lane,timed_endpoints,26950
ifm_lane,wire_length_um,287752
ifm_top,bench_tile_cycles,1151
ifm_top,cell_area_um2,3540.27
ifm_top,core_area_um2,124398
ifm_top,die_area_um2,126004
ifm_top,excepted_endpoints,308
ifm_top,exceptions,8
ifm_top,hold_slack_ns,0.00676
ifm_top,max_delays_ns,0.8
ifm_top,period_ns,0.8
ifm_top,power_mw,166.394
ifm_top,setup_slack_ns,0.015494
ifm_top,standard_cell_power_mw,12.5629
ifm_top,synth_cells,12952
ifm_top,timed_endpoints,26237
ifm_top,wire_length_um,458792
