# rate_slice detailed routing and fill

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

read_db $::env(BUILD_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/clock_report.tcl

# guides again from the saved global routes' settings
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $::env(BUILD_DIR)/5_2_congestion.rpt

detailed_route -output_drc $::env(BUILD_DIR)/5_2_route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $::env(BUILD_DIR)/5_2_check_drc.rpt

# fill every gap of the rows
filler_placement $fillers
global_connect
check_legal $::env(BUILD_DIR)/5_2_legal.rpt
check_supply $::env(BUILD_DIR)/5_2_supply.rpt

report_design_area
save_stage 5_2_route
