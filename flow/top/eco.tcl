# rate_est post-route ECO on extracted wires

source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/eco.tcl

read_db $::env(BUILD_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set scenes {ss ff}

proc extract_and_time {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

extract_and_time $::env(BUILD_DIR)/eco_routed.spef
set short [eco_report_slacks before $scenes $eco_setup_margin $eco_hold_margin]
set limit_misses [eco_limit_misses]
puts "eco before: $limit_misses slew, capacitance and fanout misses, [eco_cell_count] cells"
report_design_area

# Each round repairs on the last extraction, places and reroutes what changed, and extracts again.
set round 0
while {($short || $limit_misses) && $round < $eco_rounds} {
    incr round
    remove_fillers
    set cells [eco_cells]
    set net_pins [eco_net_pins]
    global_route -start_incremental
    eco_repair $scenes $eco_setup_margin $eco_hold_margin $hold_cells

    # new and resized cells into the rows, the rest held
    set changes [eco_cell_changes $cells]
    set locked [eco_lock_unchanged $cells $changes]
    detailed_placement
    eco_unlock $locked
    set changes [eco_cell_changes $cells]
    set touched [eco_touched_nets $net_pins $changes]
    set destroyed [eco_destroy_wires $touched]
    global_connect
    global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/eco_congestion.rpt
    eco_report_changes $round $changes $touched $destroyed

    if {[llength $touched]} {
        eco_detailed_route $::env(BUILD_DIR)/eco_route_drc.rpt $eco_route_options
    }
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_legal $::env(BUILD_DIR)/eco_legal.rpt

    extract_and_time $::env(BUILD_DIR)/final.spef
    set short [eco_report_slacks "after round $round" $scenes $eco_setup_margin $eco_hold_margin]
    set limit_misses [eco_limit_misses]
    puts "eco after round $round: $limit_misses slew, capacitance and fanout misses, [eco_cell_count] cells"
}

# A top that meets every margin is written out as routed, fill included.
if {$round == 0} {
    puts "eco nothing to repair: no cell added or resized, no net rerouted"
    file rename -force $::env(BUILD_DIR)/eco_routed.spef $::env(BUILD_DIR)/final.spef
} else {
    file delete $::env(BUILD_DIR)/eco_routed.spef
    eco_check_route $::env(BUILD_DIR)/eco_check_drc.rpt
}
if {$short || $limit_misses} {
    puts "eco still short after $round rounds"
}

report_design_area
write_verilog $::env(BUILD_DIR)/final.v
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
