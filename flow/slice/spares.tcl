# Spare islands of the slice, on a grid over the standard-cell area
# The grid has eight rows over the core's height. Its columns stand in the two fields of rows that run
# the whole height between the memories: the channel that holds lanes 2 and 3, where every row takes an
# island, and the east field of lanes 0 and 1, whose two columns take alternate rows, the outer one
# beside the port registers. The south half is lane 0's and lane 2's, the north half lane 1's and 3's.

source $::env(FLOW_DIR)/common/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fields: the x ranges that no memory or its keep-out covers at any height
set covered {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend covered [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}]]
    }
}
set fields {}
set x $core_left
foreach span [lsort -real -index 0 $covered] {
    lassign $span low high
    if {$low > $x + $spare_field_least} {
        lappend fields [list $x $low]
    }
    set x [expr {max($x, $high)}]
}
if {$core_right > $x + $spare_field_least} {
    lappend fields [list $x $core_right]
}
if {[llength $fields] != 2} {
    error "expected the channel and the east field clear of memories, found $fields"
}
lassign $fields channel east
lassign $east east_left east_right
set east_right [expr {$east_right - $spare_pin_keepout}]
set east_width [expr {$east_right - $east_left}]

set columns [list \
    channel [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}] {0 1 2 3 4 5 6 7} $channel \
    east_inner [expr {$east_left + $east_width / 4.0}] {0 2 4 6} [list $east_left $east_right] \
    east_outer [expr {$east_left + 3 * $east_width / 4.0}] {1 3 5 7} [list $east_left $east_right]]

set clock_net [[$block findBTerm clk] getNet]
set scan_net [[$block findBTerm scan_en] getNet]
set grid [open $::env(BUILD_DIR)/spare_grid.tsv w]
puts $grid "island\tregion\tlane\tx\ty"
set middle [expr {($core_bottom + $core_top) / 2.0}]
set islands 0
foreach {region x rows range} $columns {
    foreach row $rows {
        set y [expr {$core_bottom + ($row + 0.5) * ($core_top - $core_bottom) / $spare_grid_rows}]
        set south [expr {$y < $middle}]
        set lane [expr {$region eq "channel" ? ($south ? 2 : 3) : ($south ? 0 : 1)}]
        set name [format "s%02d" $islands]
        lassign [spare_find_place $x $y {*}$range $spare_reach $macro_halo] x0 y0
        spare_island spare_$name $x0 $y0 $clock_net $scan_net
        puts $grid [format "%s\t%s\t%d\t%.3f\t%.3f" $name $region $lane $x $y]
        incr islands
    }
}
close $grid
global_connect
puts "spare islands: $islands, [spare_write_map $::env(BUILD_DIR)/spare_map_floorplan.tsv] cells"
