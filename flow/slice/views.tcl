# Abstract and timing view of the slice for the top, one corner a session (CORNER)

source $::env(FLOW_DIR)/common/stage.tcl

read_db $::env(BUILD_DIR)/$::env(VIEW_STAGE).odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set views $::env(BUILD_DIR)/views
file mkdir $views
write_timing_model -library_name rate_slice_[string tolower $corner] -cell_name rate_slice \
    $views/rate_slice_[string tolower $corner].lib

# Before routing the signal layers are still empty, so the abstract closes M1 to M6 over the whole slice,
# as the routed slice will.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $views/rate_slice.lef
}
