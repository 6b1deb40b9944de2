name,figure,value
rate_est,bench_lane_occupancy_pct,100
rate_est,bench_rate_latency_cycles,15
rate_est,cell_area_um2,6546.43
rate_est,core_area_um2,16068.3
rate_est,die_area_um2,104405
rate_est,excepted_endpoints,1464
rate_est,exceptions,10
rate_est,hold_slack_ns,0.009697
rate_est,max_delays_ns,10.8
rate_est,period_ns,0.8
rate_est,power_mw,393.12
rate_est,setup_slack_ns,0.031131
rate_est,synth_cells,34152
rate_est,timed_endpoints,30486
rate_est,wire_length_um,445570
rate_est_eco,bench_lane_occupancy_pct,100
rate_est_eco,bench_rate_latency_cycles,15
rate_est_eco,cell_area_um2,6532.86
rate_est_eco,core_area_um2,16068.3
rate_est_eco,die_area_um2,104405
rate_est_eco,excepted_endpoints,1464
rate_est_eco,exceptions,10
rate_est_eco,hold_slack_ns,0.009232
rate_est_eco,max_delays_ns,10.8
rate_est_eco,period_ns,0.8
rate_est_eco,power_mw,395.936
rate_est_eco,setup_slack_ns,0.044462
rate_est_eco,synth_cells,34152
rate_est_eco,timed_endpoints,30486
rate_est_eco,wire_length_um,445433
rate_slice,bench_lane_occupancy_pct,100
rate_slice,cell_area_um2,4189.45
rate_slice,core_area_um2,20793.2
rate_slice,die_area_um2,21434
rate_slice,excepted_endpoints,0
rate_slice,exceptions,2
rate_slice,hold_slack_ns,0.015109
rate_slice,period_ns,0.8
rate_slice,power_mw,91.8423
rate_slice,setup_slack_ns,0.045447
rate_slice,synth_cells,23847
rate_slice,timed_endpoints,26746
rate_slice,wire_length_um,178252
rate_slice_eco,bench_lane_occupancy_pct,100
rate_slice_eco,cell_area_um2,4319.24
rate_slice_eco,core_area_um2,20793.2
rate_slice_eco,die_area_um2,21434
rate_slice_eco,excepted_endpoints,0
rate_slice_eco,exceptions,2
rate_slice_eco,hold_slack_ns,0.014925
rate_slice_eco,period_ns,0.8
rate_slice_eco,power_mw,92.4425
rate_slice_eco,setup_slack_ns,0.023665
rate_slice_eco,synth_cells,24518
rate_slice_eco,timed_endpoints,27450
rate_slice_eco,wire_length_um,192665
