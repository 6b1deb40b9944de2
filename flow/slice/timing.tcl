# Timing of the routed slice on the ECO's extraction, at the corners of CORNERS

source $::env(FLOW_DIR)/common/stage.tcl

read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/common/clock_report.tcl

read_spef $::env(BUILD_DIR)/6_final.spef

# The constraints again, so that the port budgets count from the register nearest the routed tree's mean,
# and the wires again after them, since a load set after the parasitics is timed wrongly until they are
# read anew.
read_sdc $::env(SDC)
read_spef $::env(BUILD_DIR)/6_final.spef

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_corner_slacks
report_clock_arrivals clk $::env(BUILD_DIR)/6_final_tree
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/6_final_hold_paths.rpt
report_checks -path_delay min -group_path_count 300 -format end -digits 1 > $::env(BUILD_DIR)/6_final_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
