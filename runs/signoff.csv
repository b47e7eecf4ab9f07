name,figure,value
dse_lane,bench_cycles,84130
dse_lane,bench_idle_end_ns,16183
dse_lane,bench_idle_start_ns,14083
dse_lane,bench_payload_dynamic_mbps,30752
dse_lane,bench_payload_len3_mbps,36030
dse_lane,bench_payload_mbps,36036
dse_lane,bench_peak_end_ns,22497
dse_lane,bench_peak_start_ns,18763
dse_lane,bench_swap_cycles,1031
dse_lane,cell_area_um2,6492.14
dse_lane,core_area_um2,39880.9
dse_lane,die_area_um2,40630.1
dse_lane,excepted_endpoints,5754
dse_lane,exceptions,5
dse_lane,hold_slack_ns,0.016211
dse_lane,max_delays_ns,10.888
dse_lane,period_ns,0.888
dse_lane,power_mw,83.4361
dse_lane,setup_slack_ns,0.029902
dse_lane,synth_cells,34173
dse_lane,timed_endpoints,64694
dse_lane,wire_length_um,569965
dse_top,bench_cycles,84130
dse_top,bench_idle_end_ns,16183
dse_top,bench_idle_start_ns,14083
dse_top,bench_payload_dynamic_mbps,30752
dse_top,bench_payload_len3_mbps,36030
dse_top,bench_payload_mbps,36036
dse_top,bench_peak_end_ns,22497
dse_top,bench_peak_start_ns,18763
dse_top,bench_swap_cycles,1031
dse_top,cell_area_um2,7423.89
dse_top,core_area_um2,287579
dse_top,die_area_um2,289960
dse_top,excepted_endpoints,11580
dse_top,exceptions,23
dse_top,hold_slack_ns,0.010874
dse_top,max_delays_ns,50.888
dse_top,period_ns,0.888
dse_top,power_mw,377.501
dse_top,setup_slack_ns,0.011455
dse_top,synth_cells,29897
dse_top,timed_endpoints,101221
dse_top,wire_length_um,1.50343e+06
