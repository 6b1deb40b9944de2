# Global routing of the placed top, for its congestion and the wires' share of the paths

source $::env(FLOW_DIR)/common/stage.tcl

read_db $::env(BUILD_DIR)/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD_DIR)/3_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $::env(BUILD_DIR)/3_congestion_endpoints.rpt
