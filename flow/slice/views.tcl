# Abstract and timing view of the slice for the top, one corner a session (CORNER)

source $::env(FLOW_DIR)/common/stage.tcl

read_db $::env(BUILD_DIR)/$::env(VIEW_STAGE).odb
source $platform/setRC.tcl

# A routed slice has its tree and extracted wires. The constraints are read again once the wires are in,
# so that the port budgets count from the register nearest the mean of the routed tree, and the wires
# again after them, since a load set after the parasitics is timed wrongly until they are read anew.
if {[info exists ::env(VIEW_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(SDC)
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc $::env(SDC)
    estimate_parasitics -placement
}

set views $::env(BUILD_DIR)/views
file mkdir $views
write_timing_model -library_name rate_slice_[string tolower $corner] -cell_name rate_slice \
    $views/rate_slice_[string tolower $corner].lib

# The abstract closes M1 to M6 over the whole slice, but for a strip along the east edge where the top
# reaches the M4 pins, before routing and after alike, so that the top sees one outline throughout. The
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
