# Scan chains of the top's own flops, stitched by place after a first global placement.
# Chains 0 to 2 take the clk flops in three columns of the spine, each running north
# on its west half and back south on its east half, so that both ends lie at the
# south pins. Chain 3 takes the pclk flops, nearest first from the south.

set block [ord::get_db_block]

# The port that clocks a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock of [$inst getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock of [$inst getName] comes from $master"
        }
    }
    error "clock of [$inst getName] is more than 16 cells deep"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Joins the flops in order, from scan_in[chain] to scan_out[chain]. The port's output buffer
# from synthesis stays, and takes the last flop in place of its tie cell. SDFH has only QN, so
# every flop inverts, and a chain of odd length turns its buffer into an inverter so that
# scan_out repeats scan_in.
proc stitch {chain flops} {
    set block [ord::get_db_block]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $in_port connect $net
    }
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$chain\] has no output buffer"
    }
    set input [$buffer findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    if {[llength $flops] % 2} {
        $buffer swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
    }
    if {[llength [$tie getITerms]] == 1} {
        set cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tie
    }
    puts [format "chain %2d: %5d flops, from %s to %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

set by_clock [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend by_clock [clock_port $inst] $inst
    }
}
if {[dict size $by_clock] != 2} {
    error "scan flops on clocks [dict keys $by_clock], expected clk and pclk"
}

# clk: three columns of equal count, each a U
set flops [lsort -integer -index 0 [lmap inst [dict get $by_clock clk] { list [lindex [centre $inst] 0] $inst }]]
set count [llength $flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set column [lrange $flops [expr {$chain * $count / $clk_chains}] [expr {($chain + 1) * $count / $clk_chains - 1}]]
    set half [expr {[llength $column] / 2}]
    set up [lmap item [lrange $column 0 [expr {$half - 1}]] { list [lindex [centre [lindex $item 1]] 1] [lindex $item 1] }]
    set down [lmap item [lrange $column $half end] { list [lindex [centre [lindex $item 1]] 1] [lindex $item 1] }]
    set order [concat [lsort -integer -increasing -index 0 $up] [lsort -integer -decreasing -index 0 $down]]
    stitch $chain [lmap item $order { lindex $item 1 }]
}

# pclk: nearest neighbour from the south edge of the spine
set left [dict get $by_clock pclk]
set here [list [expr {round(($spine_left + $spine_right) / 2.0 * [$block getDbUnitsPerMicron])}] 0]
set order {}
while {[llength $left]} {
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [centre [lindex $left $index]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set inst [lindex $left $best]
    lappend order $inst
    set here [centre $inst]
    set left [lreplace $left $best $best]
}
stitch $clk_chains $order
