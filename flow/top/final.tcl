# Reports of the final top on the ECO's extraction

source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl

read_db $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
read_spef $::env(BUILD_DIR)/final.spef
report_clock_structure
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold cells of every stage, by what they serve
source $::env(FLOW_DIR)/top/hold_classes.tcl
set block [ord::get_db_block]
report_hold_buffers [lmap inst [$block getInsts] { if {[regexp {^hold\d+$} [$inst getName]]} continue; $inst getName }] \
    $::env(BUILD_DIR)/6_final_hold.txt

# reports
report_design_area
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $::env(BUILD_DIR)/6_final_endpoints.rpt
report_checks -path_delay min -group_path_count 200 -format end -digits 1 > $::env(BUILD_DIR)/6_final_hold_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
