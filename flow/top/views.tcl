# Timing view of the top for the encoder core, one corner a session (CORNER)

source $::env(FLOW_DIR)/common/stage.tcl

# The slices go in by their routed netlists and sign-off parasitics, not by their own views, so that
# every clock sink of both levels is in the clock tree paths and every path through a slice is timed
# on its own cells and wires, as flat timing times it. The slices' parasitics name their own ports,
# which only a hierarchical link keeps.
set slices {u_slice_nw u_slice_sw u_slice_ne u_slice_se}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -hier rate_est

# The netlists have no supply ports. The routed top has VDD and VSS on M9, and the view keeps them as
# its supply pins.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
}

proc read_wires {} {
    read_spef $::env(VIEW_SPEF)
    foreach instance $::slices {
        read_spef -path $instance $::env(SLICE_SPEF)
    }
}

# As for the slice, the constraints are read again once the wires are in, so that the port budgets
# count from the register nearest the mean of the routed tree, and the wires again after them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_wires
read_sdc $::env(SDC)
read_wires
report_parasitic_annotation

# The timer writes the clock tree paths without the constraints' derates, and none of its settings puts
# them in, so the make rule scales them afterwards (view_tree_paths.py).
set views $::env(BUILD_DIR)/views
file mkdir $views
write_timing_model -library_name rate_est_[string tolower $corner] -cell_name rate_est \
    $views/rate_est_[string tolower $corner].lib
