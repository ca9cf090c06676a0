name,figure,value
bse_lane,bench_cycles_per_cell_bin,162
bse_lane,cell_area_um2,321751
bse_lane,core_area_um2,1.83003e+06
bse_lane,die_area_um2,1.84512e+06
bse_lane,excepted_endpoints,0
bse_lane,exceptions,2
bse_lane,hold_slack_ns,0.081954
bse_lane,period_ns,9.775
bse_lane,power_mw,14.9094
bse_lane,setup_slack_ns,0.26222
bse_lane,synth_cells,14630
bse_lane,timed_endpoints,11394
bse_lane,wire_length_um,1.09735e+06
bse_top,bench_cycles_per_cell_bin,162
bse_top,cell_area_um2,294889
bse_top,core_area_um2,8.87031e+06
bse_top,die_area_um2,9.02315e+06
bse_top,excepted_endpoints,2676
bse_top,exceptions,9
bse_top,hold_slack_ns,0.10201
bse_top,max_delays_ns,49.775
bse_top,period_ns,9.775
bse_top,power_mw,63.4057
bse_top,setup_slack_ns,0.072283
bse_top,synth_cells,13152
bse_top,timed_endpoints,12168
bse_top,wire_length_um,1.63705e+06
