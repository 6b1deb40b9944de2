# Constraints of one mode as the timer resolves them on a routed level at one corner (SDC_MODE, CORNER)

source $::env(FLOW_DIR)/common/stage.tcl

# The same order as sign-off's timing: wires first, then the constraints, whose port budgets then
# count from the register that sign-off picks at this corner.
read_db $::env(BUILD_DIR)/$::env(VIEW_STAGE).odb
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 6 $::env(SDC_OUT)
