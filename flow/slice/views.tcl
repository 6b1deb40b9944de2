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
# as the routed slice will, but for a strip along the east edge where the top reaches the M4 pins. The
# threshold implants close over the whole slice too, which keeps the abstract small.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set strip [expr {round(0.384 * [$block getDbUnitsPerMicron])}]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        set right [expr {$layer eq "M4" ? [$die xMax] - $strip : [$die xMax]}]
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$die xMin] [$die yMin] $right [$die yMax]
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "IMPLANT"} {
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
    }
    write_abstract_lef $views/rate_slice.lef
}
