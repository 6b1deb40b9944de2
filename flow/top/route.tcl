# rate_est routing

source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl

read_db $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set block [ord::get_db_block]

# Trunk and branches at double spacing. The router writes wider clock wires at the least width anyway,
# because the kit's cuts would have to be as wide as the metal.
create_ndr -name clock_trunk -spacing *2
foreach net [$block getNets] {
    if {[regexp {^clk_(trunk_\d+|centre|u_slice_\w+)$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# global routing, and repair on its wires
global_route -congestion_report_file $::env(BUILD_DIR)/5_congestion.rpt
estimate_parasitics -global_routing
report_clock_structure
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0

# The delay cells serve hold alone: as slew buffers or in setup repair they cost 50 to 70 ps a stage.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_route
set_dont_use $hold_cells
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $::env(BUILD_DIR)/5_grt_endpoints.rpt
save_stage 5_1_grt

# ASAP7's technology file has no antenna rules, so this finds nothing; it stays for a kit that has them.
check_antennas

detailed_route -output_drc $::env(BUILD_DIR)/5_route_drc.rpt -droute_end_iter 64 -or_seed 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
save_stage 5_route
