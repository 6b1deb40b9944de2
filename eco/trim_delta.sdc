# Trailing-zero logic of one lane, in ps and fF. The inputs come from scan flops (about 145 ps from the
# clock at SS) through a tap buffer (about 80 ps), and the select feeds the output register's D pin.
# The slice's wires take the rest, so synthesis is asked for a faster adder than 800 ps alone needs.

create_clock -name clk -period 800.0 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_input_delay 300 -clock clk [get_ports {c_* a_* sum*}]
set_input_delay 450 -clock clk [get_ports eob_cost*]
set_input_delay 450 -clock clk [get_ports held*]
set_output_delay 150 -clock clk [all_outputs]
set_load 2 [all_outputs]
