# rate_slice clock tree, one for flops and memories, then setup and hold repair on the propagated clock

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(BUILD_DIR)/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
source $::env(FLOW_DIR)/common/checks.tcl

# The platform's clock wire value is 51 ohm/um, far above M5's 19, where the tree's long wires go.
set_wire_rc -clock -layer $clock_layer

# One tree for flops and memories. This tree builder takes the memories' clock pins as sinks of the
# same tree, each on a leaf of its own, and balances them with the flops. The memories are not taken off
# the net, since hanging them on the finished tree by hand spread the arrivals over 27 to 34 ps.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[clock_tree_bound $clock_skew] \
    -apply_ndr none

# From here the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion to the plan
source $::env(FLOW_DIR)/common/clock_report.tcl
source $::env(FLOW_DIR)/common/clock_root.tcl
delay_clock_root clk clk $clock_root_buffer $clock_insertion
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -clocks clk
report_clock_arrivals clk $::env(BUILD_DIR)/4_cts_tree

# setup with the propagated clock
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# Hold repair may use the delay cells that the platform's pattern bars.
set block [ord::get_db_block]
unset_dont_use $hold_cells
set before [lmap inst [$block getInsts] {$inst getName}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
source $::env(FLOW_DIR)/common/hold_report.tcl
report_hold_buffers $before $::env(BUILD_DIR)/4_cts_hold.txt

detailed_placement
global_connect
check_legal $::env(BUILD_DIR)/4_cts_legal.rpt

# reports
estimate_parasitics -placement
report_clock_arrivals clk $::env(BUILD_DIR)/4_cts_tree
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_corner_slacks
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $::env(BUILD_DIR)/4_cts_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/4_cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_verilog $::env(BUILD_DIR)/4_cts.v
save_stage 4_cts
