# Clock arrivals at every sink of both levels, at SS and FF. A slice's registers are its clk pin's arrival
# plus the insertion of its budget, and the spine's sinks should meet that.

# The slice's insertion at a corner, midway between the least and most tree paths of its view: the
# budget's figures while the slice is placed, its own once it is routed. A routed view gives them by the
# slew at the clk pin, and the branch drivers give the pins about 20 ps.
proc view_insertion {corner {slew 20.0}} {
    set file [open $::env(SLICE_VIEWS)/budget/rate_slice_$corner.lib]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([-\d.,]+)"} $kind]
        if {![regexp $pattern $text -> template table]} {
            error "the slice's $corner view has no $kind"
        }
        set table [split $table ,]
        if {$template eq "scalar"} {
            lappend values [lindex $table 0]
            continue
        }
        set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([-\d.,]+)"} $template]
        regexp $pattern $text -> index
        set index [split $index ,]
        set value [lindex $table end]
        for {set at 1} {$at < [llength $index]} {incr at} {
            if {$slew <= [lindex $index $at]} {
                set low [lindex $index $at-1]
                set share [expr {($slew - $low) / ([lindex $index $at] - $low)}]
                set value [expr {[lindex $table $at-1] + $share * ([lindex $table $at] - [lindex $table $at-1])}]
                break
            }
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}
set slice_insertion [dict create ss [view_insertion ss] ff [view_insertion ff]]
puts "slice insertion [dict get $slice_insertion ss] ps at SS, [dict get $slice_insertion ff] ps at FF"

# {early late} of the rising clock at a pin
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no rising clk at [get_full_name $pin] at $corner"
    }
    list $early $late
}

proc scene_of {corner} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} { return $scene }
    }
    return $corner
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Sinks by group: the slices' pins, the memories, the registers behind the expansion gate, the other registers
proc clock_groups {} {
    set groups [dict create slices {} memories {} gated {} spine {}]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "rate_slice"} {
            dict lappend groups slices [get_pins [$inst getName]/clk]
        } elseif {[$master isBlock]} {
            dict lappend groups memories [get_pins [$inst getName]/clk]
        }
    }
    set gated_net [[[$block findInst u_table_unit.u_expand_gate.u_icg] findITerm GCLK] getNet]
    set gated {}
    foreach pin [all_registers -clock_pins -clock clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        dict lappend groups [expr {[is_behind $net $gated_net] ? "gated" : "spine"}] $pin
    }
    return $groups
}

# Whether a clock net lies at or below a given net, through buffers and inverters
proc is_behind {net root} {
    for {set depth 0} {$depth < 20} {incr depth} {
        if {$net eq $root} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Prints each group's spread at each corner, and returns {corner {group {least mean most}}}
proc report_clock_structure {} {
    global slice_insertion
    set groups [clock_groups]
    set summary {}
    foreach corner {ss ff} {
        set insertion [dict get $slice_insertion $corner]
        set all {}
        dict for {group pins} $groups {
            if {![llength $pins]} continue
            set times {}
            foreach pin $pins {
                lassign [clock_arrival $pin $corner] early late
                set time [expr {($early + $late) / 2.0}]
                if {$group eq "slices"} {
                    set time [expr {$time + $insertion}]
                }
                lappend times $time
            }
            set least [tcl::mathfunc::min {*}$times]
            set most [tcl::mathfunc::max {*}$times]
            dict set summary $corner $group [list $least [mean $times] $most]
            lappend all {*}$times
            set latest [get_full_name [lindex $pins [lsearch -exact $times $most]]]
            puts [format "clock %s %-8s %5d sinks  %7.1f %7.1f %7.1f ps, latest %s" $corner $group [llength $pins] \
                $least [mean $times] $most $latest]
        }
        set least [tcl::mathfunc::min {*}$all]
        set most [tcl::mathfunc::max {*}$all]
        dict set summary $corner all [list $least [mean $all] $most]
        puts [format "clock %s skew over both levels %.1f ps, insertion %.1f ps" $corner [expr {$most - $least}] $most]
    }
    return $summary
}
