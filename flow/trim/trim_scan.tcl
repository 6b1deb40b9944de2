# The new flops join the slice's eight chains, which stay within one flop of each other. Each chain takes
# its share of the new flops in the stitch's serpentine order, as one run spliced in after the chain flop
# nearest the run's first flop. SDFH inverts, so a run of odd length ends in an inverter and the chain
# keeps its polarity.

# chains of the start
set chains {}
set stream [open $::env(START_DIR)/scan_chains.txt]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^chain (\d+) length (\d+)$} $line -> chain length]} {
        lappend chains {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan flop $name of the start is missing"
        }
        lset chains end [concat [lindex $chains end] [list $inst]]
    } elseif {$line ne ""} {
        error "scan chain line not read: $line"
    }
}
close $stream
if {[llength $chains] != $scan_chains} {
    error "[llength $chains] chains in the start, $scan_chains expected"
}

# balanced lengths: the longest chains take the extra flop
set total [llength $new_flops]
foreach chain $chains {
    incr total [llength $chain]
}
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend lengths [list $index [llength [lindex $chains $index]]]
}
set shares [lrepeat $scan_chains 0]
set rank 0
foreach entry [lsort -integer -decreasing -index 1 $lengths] {
    lassign $entry index length
    set target [expr {$base + ($rank < $extra ? 1 : 0)}]
    if {$target < $length} {
        error "chain $index already holds $length flops, over its balanced $target"
    }
    lset shares $index [expr {$target - $length}]
    incr rank
}

# new flops in serpentine order over horizontal stripes, as the stitch orders them
set stripe [expr {round(5.4 * $dbu)}]
set places {}
foreach flop $new_flops {
    lassign [cell_centre $flop] x y
    set row [expr {$y / $stripe}]
    lappend places [list $row [expr {$row % 2 ? -$x : $x}] [$flop getName] $flop]
}
set ordered [lmap place [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $places]]] {lindex $place 3}]

proc scan_output_net {inst} {
    global block
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

set first 0
set inverters 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set share [lindex $shares $index]
    set chain [lindex $chains $index]
    if {$share == 0} continue
    set run [lrange $ordered $first [expr {$first + $share - 1}]]
    incr first $share

    # splice point: the chain flop nearest the run's first flop, and its successor
    lassign [cell_centre [lindex $run 0]] x y
    set best ""
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        lassign [cell_centre [lindex $chain $position]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set after $position
        }
    }
    set before_flop [lindex $chain $after]
    set next_flop [lindex $chain [expr {$after + 1}]]
    # Hold buffers may stand between the two, and they stay ahead of the run.
    set next_scan_in [$next_flop findITerm SI]
    set previous [$next_scan_in getNet]
    if {$previous eq "NULL"} {
        error "[$next_flop getName] has no scan input"
    }
    $next_scan_in disconnect
    foreach flop $run {
        [$flop findITerm SI] connect $previous
        set previous [scan_output_net $flop]
    }
    if {$share % 2} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "scan_trim_inverter$index"]
        set inverted [odb::dbNet_create $block "scan_trim_chain$index"]
        [$inverter findITerm A] connect $previous
        [$inverter findITerm Y] connect $inverted
        lassign [cell_centre $next_flop] nx ny
        $inverter setLocation $nx $ny
        $inverter setPlacementStatus PLACED
        set previous $inverted
        incr inverters
    }
    $next_scan_in connect $previous
    lset chains $index [concat [lrange $chain 0 $after] $run [lrange $chain [expr {$after + 1}] end]]
    puts [format "trim scan chain %d: %d new flops after %s, %.1f um away" $index $share [$before_flop getName] \
        [expr {$best / double($dbu)}]]
}
if {$first != [llength $ordered]} {
    error "[expr {[llength $ordered] - $first}] new flops left out of the chains"
}

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [lindex $chains $index]
    puts $report "chain $index length [llength $chain]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
}
close $report
puts "trim scan: [llength $ordered] flops stitched, $inverters inverters, chains of $base to [expr {$base + ($extra ? 1 : 0)}] flops"
