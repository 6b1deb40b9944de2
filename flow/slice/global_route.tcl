# rate_slice global routing, with repair on the routed wires and the antenna check

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

read_db $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_cells
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/clock_report.tcl

# The M6 bands are obstructions from the floorplan, so routing keeps out of them.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $::env(BUILD_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_1_congestion_repaired.rpt
global_connect
check_legal $::env(BUILD_DIR)/5_1_legal.rpt

# ASAP7's technology LEF has no antenna rules, so this reports none; it stays for a kit that has them.
puts "antenna violations [check_antennas -report_file $::env(BUILD_DIR)/5_1_antenna.rpt]"

# reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_corner_slacks
report_clock_arrivals clk $::env(BUILD_DIR)/5_1_tree
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/5_1_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/5_1_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_1_grt
