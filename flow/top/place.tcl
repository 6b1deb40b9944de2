# rate_est placement

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_db $::env(BUILD_DIR)/2_floorplan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set slices [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "rate_slice"} { set inst } else continue }]
set spine_left [tcl::mathfunc::min {*}[lmap inst $slices { expr {[[$inst getBBox] xMax] / double($dbu)} }]]
set spine_right [tcl::mathfunc::max {*}[lmap inst $slices { expr {[[$inst getBBox] xMin] / double($dbu)} }]]

# A first placement without ports tells where each port's logic sits.
global_placement -skip_io -density $place_density

# Every port at the south end of the spine, on the vertical layers up to M7. Pins keep clear of the
# slices' corners, since a via on the last track inside the spine reaches into a slice's M6.
set pins_left [expr {$spine_left + $pin_margin}]
set pins_right [expr {$spine_right - $pin_margin}]
place_pins -hor_layers M4 -ver_layers {M3 M5 M7} -min_distance $pin_tracks -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude top:* \
    -exclude bottom:0-$pins_left -exclude bottom:$pins_right-$die_width
source $::env(FLOW_DIR)/top/supply_pins.tcl
source $::env(FLOW_DIR)/top/port_registers.tcl

source $::env(FLOW_DIR)/top/scan_stitch.tcl

global_placement -timing_driven -density $place_density
foreach inst $port_cells {
    $inst setPlacementStatus PLACED
}
save_stage 3_1_global

estimate_parasitics -placement
buffer_ports
repair_design
save_stage 3_2_repair_design

repair_timing -setup
save_stage 3_3_repair_timing

detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $::env(BUILD_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_power_grid -net VDD
check_power_grid -net VSS
write_verilog $::env(BUILD_DIR)/3_place.v
save_stage 3_place
