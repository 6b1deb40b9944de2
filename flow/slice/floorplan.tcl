# rate_slice floorplan: outline, memories, pins, M6 bands, taps, grid and scan flops

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

read_verilog $::env(NETLIST)
link_design rate_slice
read_sdc $::env(SDC)
source $platform/setRC.tcl

# outline
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
lassign $core core_left core_bottom core_right core_top

source $::env(FLOW_DIR)/common/scan_swap.tcl

# M6 bands for the core's reconstruction bus, H/9 tall at H/6, H/2 and 5H/6, from the north down
set bands {}
foreach sixths {5 3 1} {
    set middle [expr {$sixths * $die_height / 6.0}]
    set half [expr {$die_height / 18.0}]
    lappend bands [list [expr {$middle - $half}] [expr {$middle + $half}]]
}

source $::env(FLOW_DIR)/slice/macros.tcl
source $::env(FLOW_DIR)/slice/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
foreach band $bands {
    lassign $band low high
    odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] [expr {round($die_width * $dbu)}] \
        [expr {round($high * $dbu)}]
}

# routing layers
set_routing_layers -signal $signal_layers -clock $signal_layers

# taps, with rows cut back around the memories as their keep-out
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/slice/pdn.tcl
source $::env(FLOW_DIR)/slice/spares.tcl

source $::env(FLOW_DIR)/common/checks.tcl
check_supply $::env(BUILD_DIR)/2_floorplan_supply.rpt

report_design_area
save_stage 2_floorplan
