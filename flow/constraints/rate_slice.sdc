# rate_slice constraints, in ps and fF

set mode func
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}

# clk
set func_period 800.0
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period $func_period [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their cell delays take a 10% derate in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_32x46}]

# scan enable
if {$mode eq "shift"} {
    # Shift mode holds scan_en high, so every scan flop loads from its SI pin.
    set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(SDC_SCAN_FREE)]} {
    # Mission mode holds scan_en low. The layout flow leaves it free instead, so that shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

# spine interface
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 12 $outputs

source /opt/signoff/sdc.tcl
# The spine's registers and wires take half of the mission-mode period on each side, in both modes.
set port_budget [expr {$func_period / 2}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
