name,figure,value
brb_frontend,bench_cycles,7751
brb_frontend,bench_pixels_per_cycle,1.189
brb_frontend,cell_area_um2,3956.39
brb_frontend,core_area_um2,7837.8
brb_frontend,die_area_um2,8175.53
brb_frontend,excepted_endpoints,0
brb_frontend,exceptions,3
brb_frontend,hold_slack_ns,0.013312
brb_frontend,period_ns,1
brb_frontend,power_mw,20.3606
brb_frontend,setup_slack_ns,0.028894
brb_frontend,synth_cells,17138
brb_frontend,timed_endpoints,37119
brb_frontend,wire_length_um,177734
brb_lane,bench_cycles,7751
brb_lane,bench_pixels_per_cycle,1.189
brb_lane,cell_area_um2,6250.68
brb_lane,core_area_um2,39342.4
brb_lane,die_area_um2,39799.9
brb_lane,excepted_endpoints,0
brb_lane,exceptions,3
brb_lane,hold_slack_ns,0.013679
brb_lane,period_ns,1
brb_lane,power_mw,29.1524
brb_lane,setup_slack_ns,0.028114
brb_lane,synth_cells,35868
brb_lane,timed_endpoints,43488
brb_lane,wire_length_um,488583
brb_top,bench_cycles,7751
brb_top,bench_pixels_per_cycle,1.189
brb_top,cell_area_um2,2504.1
brb_top,core_area_um2,188154
brb_top,die_area_um2,188154
brb_top,excepted_endpoints,2148
brb_top,exceptions,14
brb_top,hold_slack_ns,0.014834
brb_top,max_delays_ns,1
brb_top,period_ns,1
brb_top,power_mw,142.028
brb_top,setup_slack_ns,0.013105
brb_top,synth_cells,9483
brb_top,timed_endpoints,21462
brb_top,wire_length_um,262904
brb_top_eco,bench_cycles,7751
brb_top_eco,bench_pixels_per_cycle,1.189
brb_top_eco,cell_area_um2,2459.22
brb_top_eco,core_area_um2,188154
brb_top_eco,die_area_um2,188154
brb_top_eco,excepted_endpoints,2160
brb_top_eco,exceptions,14
brb_top_eco,hold_slack_ns,0.008264
brb_top_eco,max_delays_ns,1
brb_top_eco,period_ns,1
brb_top_eco,power_mw,260.812
brb_top_eco,setup_slack_ns,0.030498
brb_top_eco,synth_cells,9512
brb_top_eco,timed_endpoints,21456
brb_top_eco,wire_length_um,267471
