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

# A first placement without ports, for the port registers' neighbours and the scan order
global_placement -skip_io -density $place_density

# Every port at the south end of the spine, on the vertical layers up to M7, as release 1.2 placed them
source $::env(FLOW_DIR)/top/pins.tcl
source $::env(FLOW_DIR)/top/supply_pins.tcl
source $::env(FLOW_DIR)/top/port_registers.tcl
source $::env(FLOW_DIR)/top/spares.tcl

source $::env(FLOW_DIR)/top/scan_stitch.tcl

global_placement -timing_driven -density $place_density
foreach inst $port_cells {
    $inst setPlacementStatus PLACED
}
save_stage 3_1_global

estimate_parasitics -placement
buffer_ports

# APB inputs keep their buffer at the pin
# The placer puts each APB input's first buffer beside its loads, up to 55 um north of the pin, and a
# timing view gives an input pin the whole capacitance of that M3 wire, while flat timing drives it as
# a resistive wire. On those bits the view read up to 4 ps from flat timing. With the buffer held at
# the pin, the wire lies behind it, inside the view's timing arcs.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match apb_* [$bterm getName]]} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "port [$bterm getName] has no single buffer"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $row_height
    set_dont_touch [$net getName]
    set_dont_touch [$buffer getName]
}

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
