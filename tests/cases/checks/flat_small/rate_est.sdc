# Constraints of the small flat timing case, in ps and fF

create_clock -name clk -period 841.75 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_case_analysis [expr {$::env(SDC_MODE) eq "shift"}] [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
set_input_delay -clock clk -max 300 [get_ports {lvl_data scan_in}]
set_input_delay -clock clk -min 60 [get_ports {lvl_data scan_in}]
set_output_delay -clock clk -max 300 [get_ports {rate_data scan_out}]
set_output_delay -clock clk -min 0 [get_ports {rate_data scan_out}]
