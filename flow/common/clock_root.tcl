# Delay ahead of the clock tree

# Buffers between the clock port and the root of the tree, one at a time, until the flops' mean arrival
# at the first corner comes within half a stage of the planned insertion.
proc delay_clock_root {clock port cell target} {
    set block [ord::get_db_block]
    set mean [flop_clock_mean $clock]
    set step 0.0
    set stages 0
    while {$stages < 6 && $mean + $step / 2.0 < $target} {
        set net [[$block findBTerm $port] getNet]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]]
        detailed_placement
        estimate_parasitics -placement
        set before $mean
        set mean [flop_clock_mean $clock]
        set step [expr {$mean - $before}]
        incr stages
    }
    puts [format "clock root: %d buffers ahead of the tree, flops' mean arrival %.1f ps" $stages $mean]
}
