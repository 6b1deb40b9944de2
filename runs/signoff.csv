name,figure,value
rate_slice,cell_area_um2,4198
rate_slice,core_area_um2,21430.6
rate_slice,die_area_um2,22081.1
rate_slice,excepted_endpoints,0
rate_slice,exceptions,2
rate_slice,hold_slack_ns,0.010726
rate_slice,period_ns,0.84175
rate_slice,setup_slack_ns,0.05675
rate_slice,synth_cells,23738
rate_slice,timed_endpoints,26746
rate_slice,wire_length_um,174435
