# Global routing of the placed slice, for its congestion alone

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

read_db $::env(BUILD_DIR)/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
puts "routable [check_routability -report_file $::env(BUILD_DIR)/3_congestion.rpt]"
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
