# Steps of the post-route ECO that both levels share

# Worst slack, total negative slack and failing endpoints of one side at one corner, in ps
proc eco_slack {scene side} {
    # one row for each path group
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only -digits 1]
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    if {![llength $slacks]} {
        error "no $side slack at $scene"
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1 -no_line_splits]
    set tns 0.0
    set failing 0
    foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    list $worst $tns $failing
}

# Prints setup and hold of every corner and returns whether any misses its margin.
proc eco_report_slacks {when scenes setup_margin hold_margin} {
    set short 0
    foreach scene $scenes {
        foreach side {max min} check {setup hold} margin [list $setup_margin $hold_margin] {
            lassign [eco_slack $scene $side] worst tns failing
            puts [format "eco %s %s %s: worst %.1f ps, tns %.1f ps, %d endpoints failing" $when $scene $check \
                $worst $tns $failing]
            if {$worst < $margin} {
                set short 1
            }
        }
    }
    return $short
}

# Whether any corner's worst slack of one side lies under the margin
proc eco_misses {scenes side margin} {
    foreach scene $scenes {
        if {[lindex [eco_slack $scene $side] 0] < $margin} {
            return 1
        }
    }
    return 0
}

# Each repair runs only where its own check fails, because hold repair also pads ends that meet the
# margin narrowly, and that padding costs setup on the paths that the ECO has just mended. Cells named
# in hold_cells serve hold repair alone.
proc eco_repair {scenes setup_margin hold_margin {hold_cells {}}} {
    if {[llength $hold_cells]} {
        set_dont_use $hold_cells
    }
    if {[eco_limit_misses]} {
        puts "eco repair: slew, capacitance and fanout"
        repair_design
    }
    if {[eco_misses $scenes max $setup_margin]} {
        puts "eco repair: setup"
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[llength $hold_cells]} {
        unset_dont_use $hold_cells
    }
    if {[eco_misses $scenes min $hold_margin]} {
        puts "eco repair: hold"
        repair_timing -hold -hold_margin $hold_margin
    }
    if {[llength $hold_cells]} {
        set_dont_use $hold_cells
    }
}

# Slew, capacitance and fanout limits that fail
proc eco_limit_misses {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set count 0
    foreach line [split $text "\n"] {
        if {[string match *(VIOLATED)* $line]} {
            incr count
        }
    }
    return $count
}

# Standard cells but taps, fillers and decaps, as the cell report counts them
proc eco_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            incr count
        }
    }
    return $count
}

proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

# Master, place and status of every cell but fillers
proc eco_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_filler $inst]} continue
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

# Pins of every signal net
proc eco_net_pins {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Cells added, removed, resized and moved since a snapshot of eco_cells
proc eco_cell_changes {before} {
    set after [eco_cells]
    set changes [dict create added {} removed {} resized {} moved {}]
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        set old [dict get $before $name]
        if {[lindex $cell 0] ne [lindex $old 0]} {
            dict lappend changes resized $name
        } elseif {[lrange $cell 1 3] ne [lrange $old 1 3]} {
            dict lappend changes moved $name
        }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

# Nets whose pins changed, and every net of a cell that was added, resized or moved
proc eco_touched_nets {before changes} {
    set block [ord::get_db_block]
    set touched [dict create]
    dict for {name pins} [eco_net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict keys $touched
}

proc eco_report_changes {round changes touched destroyed} {
    puts [format "eco round %d: %d cells added, %d removed, %d resized, %d moved; %d nets rerouted, %d of them with wires taken off" \
        $round [llength [dict get $changes added]] [llength [dict get $changes removed]] \
        [llength [dict get $changes resized]] [llength [dict get $changes moved]] [llength $touched] $destroyed]
}

# Lock the cells that repair left alone, so that legalising moves only new and resized ones.
proc eco_lock_unchanged {before changes} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
        dict set changed $name 1
    }
    set locked {}
    dict for {name cell} $before {
        if {[dict exists $changed $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] eq "LOCKED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $name [lindex $cell 4]
    }
    return $locked
}

proc eco_unlock {locked} {
    set block [ord::get_db_block]
    foreach {name status} $locked {
        [$block findInst $name] setPlacementStatus $status
    }
}

proc eco_destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Detailed route of the wires left open. On a routed design the router can stop on a pin that it finds no
# way into, on a net that the ECO never touched. We then take off the wires of every net that the message
# names, or that a pin it names belongs to, and route once more.
proc eco_detailed_route {drc_report {options {}}} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1 {*}$options} message]} {
        return
    }
    set block [ord::get_db_block]
    set names {}
    foreach word [regexp -all -inline {[^\s'"]+} $message] {
        if {[set net [$block findNet $word]] ne "NULL"} {
            lappend names $word
        } elseif {[regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend names [[$iterm getNet] getName]
            }
        }
    }
    if {![llength $names]} {
        error "detailed routing stopped, naming no net or pin: $message"
    }
    set names [lsort -unique $names]
    puts "eco detailed routing stopped, wires of [llength $names] more nets taken off: [lrange $names 0 9]"
    eco_destroy_wires $names
    detailed_route -output_drc $drc_report -verbose 1 {*}$options
}

# The router's own check of the whole design after the last round
proc eco_check_route {report} {
    detailed_route -check_only -output_drc $report
    if {![file exists $report] || [file size $report] > 0} {
        error "router violations after the ECO, see $report"
    }
    puts "eco router check: no violations"
}
