# rate_slice placement: scan stitching, timing-driven global placement, repair, detailed placement

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

read_db $::env(BUILD_DIR)/2_floorplan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
source $::env(FLOW_DIR)/common/checks.tcl

# first placement, for the scan order
global_placement -density $place_density -random_seed 1
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density -random_seed 1
check_constraints $::env(BUILD_DIR)/3_place_constraints.rpt
save_stage 3_1_global

# port buffers and electrical repair; scan_en gets its buffer tree here
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
repair_design
detailed_placement

# setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
global_connect
check_legal $::env(BUILD_DIR)/3_place_legal.rpt
check_supply $::env(BUILD_DIR)/3_place_supply.rpt

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $::env(BUILD_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_verilog $::env(BUILD_DIR)/3_place.v
save_stage 3_place
