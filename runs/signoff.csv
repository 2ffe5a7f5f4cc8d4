name,figure,value
ilkn_lane,bench_lane_latency_cycles,27
ilkn_lane,cell_area_um2,4593.25
ilkn_lane,core_area_um2,8828.48
ilkn_lane,die_area_um2,9658.96
ilkn_lane,excepted_endpoints,0
ilkn_lane,exceptions,4
ilkn_lane,hold_slack_ns,0.008666
ilkn_lane,period_ns,0.941176
ilkn_lane,power_mw,10.7301
ilkn_lane,setup_slack_ns,0.192348
ilkn_lane,synth_cells,32829
ilkn_lane,timed_endpoints,10652
ilkn_lane,wire_length_um,252873
