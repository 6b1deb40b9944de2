name,figure,value
rate_est,bench_lane_occupancy_pct,100
rate_est,bench_rate_latency_cycles,15
rate_est,cell_area_um2,6588.95
rate_est,core_area_um2,16068.3
rate_est,die_area_um2,104405
rate_est,excepted_endpoints,1464
rate_est,exceptions,10
rate_est,hold_slack_ns,0.009847
rate_est,max_delays_ns,10.8
rate_est,period_ns,0.8
rate_est,power_mw,393.55
rate_est,setup_slack_ns,0.038118
rate_est,synth_cells,34036
rate_est,timed_endpoints,30586
rate_est,wire_length_um,442996
rate_slice,bench_lane_occupancy_pct,100
rate_slice,cell_area_um2,4161.93
rate_slice,core_area_um2,20793.2
rate_slice,die_area_um2,21434
rate_slice,excepted_endpoints,0
rate_slice,exceptions,2
rate_slice,hold_slack_ns,0.017171
rate_slice,period_ns,0.8
rate_slice,power_mw,91.8062
rate_slice,setup_slack_ns,0.053516
rate_slice,synth_cells,23307
rate_slice,timed_endpoints,26362
rate_slice,wire_length_um,177674
