# Spare islands of the top, on a grid along the spine
# Two columns at a quarter and three quarters of the spine's width, and rows spread evenly over its
# height: the south rows lie beside the ingress and egress registers, the middle ones beside rate_sum and
# the table bus drivers, the north ones by the table store and cost_expand. An island whose grid point
# falls on a memory or its keep-out takes the nearest free rows beside it. The islands go in after the
# pins and the port registers, so neither moves, and never into the rows that hold the port registers.

source $::env(FLOW_DIR)/common/spares.tcl

set die_height [expr {[$die yMax] / double($dbu)}]
set spine_width [expr {$spine_right - $spine_left}]
set lowest [expr {$spare_port_rows * $row_height / double($dbu)}]

set clock_net [[$block findBTerm clk] getNet]
set scan_net [[$block findBTerm scan_en] getNet]
set grid [open $::env(BUILD_DIR)/spare_grid.tsv w]
puts $grid "island\tregion\tlane\tx\ty"
set islands 0
for {set row 0} {$row < $spare_grid_rows} {incr row} {
    set y [expr {($row + 0.5) * $die_height / $spare_grid_rows}]
    set region [lindex {south middle north} [expr {3 * $row / $spare_grid_rows}]]
    foreach fraction {0.25 0.75} {
        set x [expr {$spine_left + $fraction * $spine_width}]
        set name [format "t%02d" $islands]
        lassign [spare_find_place $x $y $spine_left $spine_right $spare_reach $macro_halo] x0 y0
        if {$y0 < $lowest * $dbu} {
            error "spare island $name would stand in the port registers' rows"
        }
        spare_island spare_$name $x0 $y0 $clock_net $scan_net
        puts $grid [format "%s\t%s\t-\t%.3f\t%.3f" $name $region $x $y]
        incr islands
    }
}
close $grid
global_connect
puts "spare islands: $islands, [spare_write_map $::env(BUILD_DIR)/spare_map_placement.tsv] cells"
