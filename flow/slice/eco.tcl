# rate_slice post-route ECO on extracted wires

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

read_db $::env(BUILD_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_cells
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/eco.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# The constraints are read again after the wires, so that the port budgets count from the routed
# tree, and the wires once more, since a load set after the parasitics is timed wrong until then.
proc extract_and_time {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_sdc $::env(SDC)
    read_spef $spef
}

extract_and_time $::env(BUILD_DIR)/6_eco_routed.spef
set short [eco_report_slacks before $corners $eco_setup_margin $eco_hold_margin]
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
    eco_repair $corners $eco_setup_margin $eco_hold_margin

    # new and resized cells into the rows, the rest held
    set changes [eco_cell_changes $cells]
    set locked [eco_lock_unchanged $cells $changes]
    detailed_placement
    eco_unlock $locked
    set changes [eco_cell_changes $cells]
    set touched [eco_touched_nets $net_pins $changes]
    set destroyed [eco_destroy_wires $touched]
    global_connect
    global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/6_eco_congestion.rpt
    eco_report_changes $round $changes $touched $destroyed

    if {[llength $touched]} {
        eco_detailed_route $::env(BUILD_DIR)/6_eco_route_drc.rpt
    }
    filler_placement $fillers
    global_connect
    check_legal $::env(BUILD_DIR)/6_eco_legal.rpt

    extract_and_time $::env(BUILD_DIR)/6_final.spef
    set short [eco_report_slacks "after round $round" $corners $eco_setup_margin $eco_hold_margin]
    set limit_misses [eco_limit_misses]
    puts "eco after round $round: $limit_misses slew, capacitance and fanout misses, [eco_cell_count] cells"
}

# A slice that meets every margin is written out as routed, fill included.
if {$round == 0} {
    puts "eco nothing to repair: no cell added or resized, no net rerouted"
    file rename -force $::env(BUILD_DIR)/6_eco_routed.spef $::env(BUILD_DIR)/6_final.spef
} else {
    file delete $::env(BUILD_DIR)/6_eco_routed.spef
    eco_check_route $::env(BUILD_DIR)/6_eco_check_drc.rpt
    check_supply $::env(BUILD_DIR)/6_eco_supply.rpt
}
if {$short || $limit_misses} {
    puts "eco still short after $round rounds"
}

report_design_area
write_verilog $::env(BUILD_DIR)/6_final.v
save_stage 6_final
