name,figure,value
rate_slice,bench_lane_occupancy_pct,100
rate_slice,bench_rate_latency_cycles,15
rate_slice,cell_area_um2,4177.24
rate_slice,core_area_um2,20793.2
rate_slice,die_area_um2,21434
rate_slice,excepted_endpoints,0
rate_slice,exceptions,2
rate_slice,hold_slack_ns,0.011518
rate_slice,period_ns,0.84175
rate_slice,power_mw,86.4322
rate_slice,setup_slack_ns,0.088735
rate_slice,synth_cells,23738
rate_slice,timed_endpoints,26746
rate_slice,wire_length_um,179266
