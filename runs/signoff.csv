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
ilkn_tx,bench_payload_gbps,189.55
ilkn_tx,cell_area_um2,7026.48
ilkn_tx,core_area_um2,88083.3
ilkn_tx,die_area_um2,90805.2
ilkn_tx,excepted_endpoints,34
ilkn_tx,exceptions,12
ilkn_tx,hold_slack_ns,0.004457
ilkn_tx,max_delays_ns,5.54118
ilkn_tx,period_ns,0.941176
ilkn_tx,power_mw,96.354
ilkn_tx,setup_slack_ns,0.008098
ilkn_tx,synth_cells,38246
ilkn_tx,timed_endpoints,25808
ilkn_tx,wire_length_um,1.08375e+06
