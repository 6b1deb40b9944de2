# Spare map of a routed level, for the hand-off

source $::env(FLOW_DIR)/common/stage.tcl
read_db $::env(SPARE_DB)
source $::env(FLOW_DIR)/common/spares.tcl
puts "spare map: [spare_write_map $::env(SPARE_MAP)] spare cells"
