name,figure,value
brb_frontend,bench_cycles,7751
brb_frontend,bench_pixels_per_cycle,1.189
brb_frontend,cell_area_um2,4080.27
brb_frontend,core_area_um2,7837.8
brb_frontend,die_area_um2,8175.53
brb_frontend,excepted_endpoints,0
brb_frontend,exceptions,3
brb_frontend,hold_slack_ns,0.005157
brb_frontend,period_ns,1
brb_frontend,power_mw,21.1781
brb_frontend,setup_slack_ns,0.036378
brb_frontend,synth_cells,18926
brb_frontend,timed_endpoints,37389
brb_frontend,wire_length_um,190427
brb_lane,bench_cycles,7751
brb_lane,bench_pixels_per_cycle,1.189
brb_lane,cell_area_um2,6461.17
brb_lane,core_area_um2,39342.4
brb_lane,die_area_um2,39799.9
brb_lane,excepted_endpoints,0
brb_lane,exceptions,3
brb_lane,hold_slack_ns,0.007842
brb_lane,period_ns,1
brb_lane,power_mw,29.7086
brb_lane,setup_slack_ns,0.048284
brb_lane,synth_cells,37812
brb_lane,timed_endpoints,43488
brb_lane,wire_length_um,509576
brb_top,bench_cycles,7751
brb_top,bench_pixels_per_cycle,1.189
brb_top,cell_area_um2,2446.58
brb_top,core_area_um2,188154
brb_top,die_area_um2,188154
brb_top,excepted_endpoints,1728
brb_top,exceptions,14
brb_top,hold_slack_ns,0.005562
brb_top,max_delays_ns,1
brb_top,period_ns,1
brb_top,power_mw,145.253
brb_top,setup_slack_ns,0.067529
brb_top,synth_cells,9460
brb_top,timed_endpoints,21540
brb_top,wire_length_um,262911
