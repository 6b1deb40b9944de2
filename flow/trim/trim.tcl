# Trailing-zero ECO on the routed slice of release 1.1: new cells in free sites, no start cell moved

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/trim/settings.tcl

read_db $::env(START_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_cells
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/clock_report.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# start: cells, connections and the clock at the flops
set start_cells [eco_cells]
set start_pins [eco_net_pins]
read_spef $::env(START_DIR)/6_final.spef
foreach scene $corners {
    set start_mean($scene) [flop_clock_mean clk $scene]
    puts [format "trim start %s: mean flop clock arrival %.1f ps" $scene $start_mean($scene)]
}
report_clock_arrivals clk $::env(BUILD_DIR)/6_trim_start_tree

# Registers of the routed slice by their RTL name, without the escapes and the register-kind suffix
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(.+)\$_[A-Z0-9_]+_$} $name -> base]} {
        dict set registers [string map {\\ {}} $base] $inst
    }
}

proc register_pin_net {lane register pin} {
    global registers
    set key "u_lane$lane.$register"
    if {![dict exists $registers $key]} {
        error "no register $key in the routed slice"
    }
    set net [[[dict get $registers $key] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "register $key has nothing on $pin"
    }
    return $net
}

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create $block $name
}

# A net of the start feeds the new logic through a buffer of its own at its driver, so that the start's
# paths, such as the block sum's own loop, see one small input more and none of the new wires.
set taps [dict create]
set tap_buffers {}
proc tap_net {lane signal net} {
    global block db taps tap_buffers tap_master
    set key "$lane $signal"
    if {[dict exists $taps $key]} {
        return [dict get $taps $key]
    }
    set name [string map {[ _ ] {}} $signal]
    set buffer [odb::dbInst_create $block [$db findMaster $tap_master] "u_lane$lane.u_trim.tap_$name"]
    set tapped [odb::dbNet_create $block "u_lane$lane.trim_tap_$name"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tapped
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "net [$net getName] of $signal has no driver"
    }
    set box [$driver getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend tap_buffers $buffer
    dict set taps $key $tapped
    return $tapped
}

proc start_moves {when} {
    global block start_cells
    set moved 0
    dict for {name cell} $start_cells {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        if {$x != [lindex $cell 1] || $y != [lindex $cell 2]} {
            incr moved
        }
    }
    puts "trim start cells moved $when: $moved"
}

source $::env(DELTA)

remove_fillers
global_route -start_incremental

# cells and connections of each lane
set new_cells {}
set new_flops {}
set lane_flops [dict create]
set lane_clock_nets [dict create]
set inputs {c_more_n c_more c_eob_n c_eob c_zero_n c_token\[0\] a_valid_n a_valid a_first_n a_first a_last_n a_last
    sum_done_n sum_done}

dict for {lane cells} $trim_delta {
    set clock_net [new_net "clknet_trim_lane$lane"]
    $clock_net setSigType CLOCK
    dict set lane_clock_nets $lane $clock_net
    set memory [$block findInst "u_lane$lane.u_cost_table.u_macro"]
    if {$memory eq "NULL"} {
        error "no cost table in lane $lane"
    }

    # the output register's D pins, each now fed through the select
    set held [dict create]
    set next [dict create]
    foreach cell $cells {
        foreach {pin connection} [lindex $cell 2] {
            if {[regexp {^port:held\[(\d+)\]$} $connection -> bit] && ![dict exists $held $bit]} {
                set d_pin [[dict get $registers "u_lane$lane.blk_data\[$bit\]"] findITerm D]
                dict set held $bit [$d_pin getNet]
                $d_pin disconnect
                set net [new_net "u_lane$lane.trim_next_$bit"]
                $d_pin connect $net
                dict set next $bit $net
            }
        }
    }

    foreach cell $cells {
        lassign $cell name master connections
        set flop [string match DFFHQNx* $master]
        if {$flop} {
            regsub {^DFFHQNx(\d)} $master {SDFHx\1} master
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$inst eq "NULL"} {
            error "cell $name of $master not made"
        }
        lappend new_cells $inst
        if {$flop} {
            lappend new_flops $inst
            dict lappend lane_flops $lane $inst
        }
        foreach {pin connection} $connections {
            lassign [split $connection :] kind signal
            if {$kind eq "net"} {
                set net [$block findNet $signal]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $signal]
                }
            } elseif {$signal eq "clk"} {
                set net $clock_net
            } elseif {[regexp {^eob_cost\[(\d+)\]$} $signal -> bit]} {
                set net [[$memory findITerm "rd_out\[$bit\]"] getNet]
            } elseif {[regexp {^sum_n\[(\d+)\]$} $signal -> bit]} {
                set net [register_pin_net $lane "sum\[$bit\]" QN]
            } elseif {[regexp {^held\[(\d+)\]$} $signal -> bit]} {
                set net [dict get $held $bit]
            } elseif {[regexp {^next\[(\d+)\]$} $signal -> bit]} {
                set net [dict get $next $bit]
            } elseif {[dict exists $inputs $signal]} {
                set net [register_pin_net $lane [dict get $inputs $signal] QN]
            } else {
                error "port $signal of the lane logic has no place in the slice"
            }
            if {$net eq "NULL"} {
                error "$name/$pin: no net for $signal"
            }
            if {$kind eq "port" && ![regexp {^(clk|held\[|next\[)} $signal]} {
                set net [tap_net $lane $signal $net]
            }
            [$inst findITerm $pin] connect $net
        }
    }
    puts "trim lane $lane: [llength $cells] cells, [llength [dict get $lane_flops $lane]] flops"
}

# Each lane's new cells start at the middle of its stage S registers and are legalised into the nearest
# free sites with every start cell locked.
proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed [dict create]
dict for {lane cells} $trim_delta {
    set xs {}
    set ys {}
    dict for {name inst} $registers {
        if {[regexp "^u_lane$lane\\.(sum|blk_data|sum_done)(\\\[|\$)" $name]} {
            lassign [cell_centre $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 20} {
        error "only [llength $xs] stage S registers found in lane $lane"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    puts [format "trim lane %s: stage S of %d registers at %.1f, %.1f um" $lane [llength $xs] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]]
    foreach cell $cells {
        set inst [$block findInst [lindex $cell 0]]
        dict set placed [$inst getName] [list $x $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# scan_en reaches each lane's new flops through a buffer of their own, fed from the scan_en net of the
# start flop nearest to them, since the port's own net feeds only the top of its buffer tree
set start_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
        lappend start_flops [list $inst {*}[cell_centre $inst]]
    }
}
dict for {lane flops} $lane_flops {
    lassign [dict get $placed [[lindex $flops 0] getName]] x y
    set nearest ""
    set best 0
    foreach entry $start_flops {
        lassign $entry inst fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_master] "u_lane$lane.u_trim.scan_enable_buffer"]
    set net [new_net "u_lane$lane.trim_scan_enable"]
    [$buffer findITerm A] connect [[$nearest findITerm SE] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach flop $flops {
        [$flop findITerm SE] connect $net
    }
}

# One leaf buffer for each lane, amid its new flops, on the parent net of the nearest leaf buffer
proc flops_centre {flops} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [cell_centre $flop] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match clknet_leaf_* [[$output getNet] getName]]} {
        lappend leaf_buffers $inst
    }
}
set clock_buffers {}
dict for {lane flops} $lane_flops {
    lassign [flops_centre $flops] x y
    set nearest ""
    set best 0
    foreach buffer $leaf_buffers {
        lassign [cell_centre $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $buffer
            set best $distance
        }
    }
    set parent [[$nearest findITerm A] getNet]
    set master [$nearest getMaster]
    set buffer [odb::dbInst_create $block $master "clkbuf_trim_lane$lane"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect [dict get $lane_clock_nets $lane]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend clock_buffers $buffer
    foreach flop $flops {
        [$flop findITerm CLK] connect [dict get $lane_clock_nets $lane]
    }
    puts [format "trim lane %s: clock buffer %s on %s, beside %s at %.1f um" $lane [$master getName] [$parent getName] \
        [$nearest getName] [expr {$best / double($dbu)}]]
}

source $::env(FLOW_DIR)/trim/trim_scan.tcl
# Start cells stay locked through every legalisation, resized or not.
proc lock_start {} {
    global block start_cells
    set locked {}
    dict for {name cell} $start_cells {
        set inst [$block findInst $name]
        lappend locked $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $locked
}

set locked [lock_start]
detailed_placement
eco_unlock $locked
global_connect
save_stage 6_trim_placed

# Routes of every changed net are taken off and made again; the rest of the slice keeps its wires.
set changes [eco_cell_changes $start_cells]
set touched [eco_touched_nets $start_pins $changes]
set destroyed [eco_destroy_wires $touched]
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/6_trim_congestion.rpt
eco_report_changes 0 $changes $touched $destroyed

set stream [open $::env(BUILD_DIR)/6_trim_nets.txt w]
puts $stream [join [lsort $touched] "\n"]
close $stream

# The router reroutes the changed nets and may rework a few neighbours of the new cells to clear its
# spacing rules; 6_trim_nets.txt lists the changed ones.
eco_detailed_route $::env(BUILD_DIR)/6_trim_route_drc.rpt
filler_placement $fillers
global_connect
check_legal $::env(BUILD_DIR)/6_trim_legal.rpt

# Repair may resize only the new cells: every start cell is held as it is.
dict for {name cell} $start_cells {
    [$block findInst $name] setDoNotTouch 1
}

proc extract_and_time {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_sdc $::env(SDC)
    read_spef $spef
}

# Each lane's clock buffer takes the size that brings its flops' mean arrival nearest the start's mean at
# the first corner, so that the port budgets, which count from that mean, stay where they were.
proc flops_clock_mean {flops scene} {
    set sum 0.0
    foreach flop $flops {
        lassign [rise_arrival [get_pins "[$flop getName]/CLK"] $scene] early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    expr {$sum / [llength $flops]}
}

proc tune_clock_buffers {} {
    global clock_buffers lane_flops start_mean corners db trim_clock_masters
    set scene [lindex $corners 0]
    set changed 0
    foreach buffer $clock_buffers lane [dict keys $lane_flops] {
        set flops [dict get $lane_flops $lane]
        set original [[$buffer getMaster] getName]
        set best ""
        foreach master $trim_clock_masters {
            $buffer swapMaster [$db findMaster $master]
            set mean [flops_clock_mean $flops $scene]
            set miss [expr {abs($mean - $start_mean($scene))}]
            puts [format "trim lane %s clock with %s: mean %.1f ps, %.1f ps from the start's" $lane $master $mean $miss]
            if {$best eq "" || $miss < $best_miss} {
                set best $master
                set best_miss $miss
            }
        }
        $buffer swapMaster [$db findMaster $best]
        if {$best ne $original} {
            incr changed
        }
    }
    return $changed
}

extract_and_time $::env(BUILD_DIR)/6_final.spef
set retune [tune_clock_buffers]
set short [eco_report_slacks "trim routed" $corners $eco_setup_margin $eco_hold_margin]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/6_trim_routed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD_DIR)/6_trim_routed_limits.rpt
set limit_misses [eco_limit_misses]
puts "eco trim routed: $limit_misses slew, capacitance and fanout misses, [eco_cell_count] cells"

set round 0
# The first round also repairs slews within trim_slew_margin of their limit. Sign-off's extraction reads
# slews about 4% above this one's, and new wires beside a start net add to its load, so a weak start
# driver can pass here and fail there.
set margin_round 1
while {($short || $limit_misses || $retune || $margin_round) && $round < $eco_rounds} {
    set retune 0
    incr round
    remove_fillers
    set cells [eco_cells]
    set net_pins [eco_net_pins]
    global_route -start_incremental
    set locked [lock_start]
    if {$margin_round} {
        puts "eco repair: slews within $trim_slew_margin% of their limit"
        repair_design -slew_margin $trim_slew_margin
        set margin_round 0
    }
    eco_repair $corners $eco_setup_margin $eco_hold_margin
    eco_unlock $locked
    start_moves "by repair in round $round"
    set locked [lock_start]
    detailed_placement
    eco_unlock $locked
    start_moves "by legalising in round $round"
    set repairs [eco_cell_changes $cells]
    set touched [eco_touched_nets $net_pins $repairs]
    set destroyed [eco_destroy_wires $touched]
    global_connect
    global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/6_trim_congestion.rpt
    eco_report_changes $round $repairs $touched $destroyed
    if {[llength $touched]} {
        eco_detailed_route $::env(BUILD_DIR)/6_trim_route_drc.rpt
    }
    filler_placement $fillers
    global_connect
    check_legal $::env(BUILD_DIR)/6_trim_legal.rpt
    extract_and_time $::env(BUILD_DIR)/6_final.spef
    set short [eco_report_slacks "trim after round $round" $corners $eco_setup_margin $eco_hold_margin]
    set limit_misses [eco_limit_misses]
    puts "eco trim after round $round: $limit_misses slew, capacitance and fanout misses, [eco_cell_count] cells"
}
if {$short || $limit_misses} {
    puts "eco trim still short after $round rounds"
}
eco_check_route $::env(BUILD_DIR)/6_trim_check_drc.rpt
check_supply $::env(BUILD_DIR)/6_trim_supply.rpt

dict for {name cell} $start_cells {
    [$block findInst $name] setDoNotTouch 0
}

# what changed against the start, and the clock at the flops
set changes [eco_cell_changes $start_cells]
puts [format "trim against the start: %d cells added, %d removed, %d resized, %d moved" \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]]]
foreach kind {removed resized moved} {
    foreach name [dict get $changes $kind] {
        puts "trim start cell $kind: $name"
    }
}
foreach scene $corners {
    puts [format "trim final %s: mean flop clock arrival %.1f ps, %.1f ps at the start" $scene [flop_clock_mean clk $scene] \
        $start_mean($scene)]
}
report_clock_arrivals clk $::env(BUILD_DIR)/6_final_tree
foreach buffer $clock_buffers {
    puts "trim clock buffer [$buffer getName]: [[$buffer getMaster] getName]"
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/6_trim_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/6_trim_hold_paths.rpt
report_design_area
write_verilog $::env(BUILD_DIR)/6_final.v
save_stage 6_final
