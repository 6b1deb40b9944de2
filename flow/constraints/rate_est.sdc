# rate_est constraints in ps and fF; SDC_MODE selects func (default) or shift

set mode func
if {[info exists ::env(SDC_MODE)]} { set mode $::env(SDC_MODE) }
if {$mode ni {func shift}} { error "rate_est.sdc: unknown mode $mode" }

# Clocks
# The mission-mode period of clk; the crossing bounds below follow it in both modes.
set func_period 800.0
set clk_period [expr {$mode eq "shift" ? 10000.0 : $func_period}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's memory models come with a single Liberty view, so they carry twice
# the derate of the cells, which have one view per corner. The pattern takes
# every memory whose view the run has read: the top's SRAMs in its own runs,
# and the slices' register files as well where the slices are timed flat.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# Scan enable
if {$mode eq "shift"} {
    # Shift mode holds scan_en high: every scan flop loads from its chain and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(SDC_SCAN_FREE)]} {
    # Mission mode holds scan_en low. The layout flow leaves it free instead, so that shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written without the driving cells, which would otherwise enter every arc of the view.
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl

# Level streams and rates on clk
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 340 [get_ports {lvl_valid* lvl_data*}]
set_input_delay {*}$outside -min 0 [get_ports {lvl_valid* lvl_data*}]
set_output_delay {*}$outside -max 380 [get_ports lvl_ready*]
set_output_delay {*}$outside -min 0 [get_ports lvl_ready*]
set_input_delay {*}$outside -max 380 [get_ports rate_ready]
set_input_delay {*}$outside -min 0 [get_ports rate_ready]
set_output_delay {*}$outside -max 380 [get_ports {rate_valid rate_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rate_valid rate_data*}]

# APB on pclk
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chains: chain 3 shifts the pclk registers, every other chain clk's.
# In mission mode the scan ports carry nothing, and we give them a token
# budget so that every port stays timed.
set scan_budget [expr {$mode eq "shift" ? 5000 : 100}]
set scan_in_clk {}
set scan_out_clk {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 3} continue
    lappend scan_in_clk [get_ports "scan_in\[$chain\]"]
    lappend scan_out_clk [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $scan_budget $scan_in_clk
set_input_delay {*}$outside -min 0 $scan_in_clk
set_output_delay {*}$outside -max $scan_budget $scan_out_clk
set_output_delay {*}$outside -min 0 $scan_out_clk
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[3]}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Asynchronous resets
# rst_n and presetn assert at any time and release through the reset
# synchronisers, which retime them. We still bound each wire to one period of
# its own clock and drop its hold check, which has no meaning without a clock.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000.0 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The table request, its acknowledge and busy level, and each domain's reset
# enter the other domain through two-flop synchronisers, and the command and
# data they qualify wait in registers until the synchronised edge arrives. We
# bound every crossing path to one mission-mode clk period, well inside the
# two stages of the synchroniser, and drop hold, which asynchronous clocks do
# not define. Shift mode keeps the same bound.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $func_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Scan enable in the layout flow
# The flow leaves scan_en free, and its paths into pclk's flops would then be held to the crossing bound
# against clk's latency. Both sign-off modes hold scan_en still by case analysis, so they have no such path.
if {[info exists ::env(SDC_SCAN_FREE)]} {
    set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
}
