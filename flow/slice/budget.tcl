# The slice's budget at one corner (CORNER), on the routed slice and its extracted wires

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

# Flat timing reads sign-off's extraction of each corner, so the budget is measured on the same.
read_db $::env(BUILD_DIR)/6_final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_SPEF)
read_sdc $::env(SDC)
read_spef $::env(BUDGET_SPEF)
source $::env(FLOW_DIR)/common/clock_report.tcl

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc least {values} {
    tcl::mathfunc::min {*}$values
}

proc most {values} {
    tcl::mathfunc::max {*}$values
}

set groups {
    input lvl_valid* input lvl_data* input tbl_we* input tbl_addr* input tbl_data* input lane_hold
    input rst_n input scan_in* output lvl_ready* output blk_valid* output blk_data* output idle
    output scan_out*
}

# Clock from the arrival at the clk pin over every sink, then each group's window. Inputs: the window of
# arrivals that every path from the group still meets, from the arrival the constraints give and the slack
# they leave. Outputs: the earliest and latest change. Both count from the registers' mean clock arrival,
# late against late and early against early.
proc measure {} {
    global groups corner
    lassign [rise_arrival [get_ports clk] $corner] pin_early pin_late
    set late {}
    set early {}
    foreach pin [clock_sinks clk] {
        lassign [rise_arrival $pin $corner] e l
        lappend late [expr {$l - $pin_late}]
        lappend early [expr {$e - $pin_early}]
    }
    set flop_late {}
    set flop_early {}
    foreach pin [flop_clock_pins clk] {
        lassign [rise_arrival $pin $corner] e l
        lappend flop_late $l
        lappend flop_early $e
    }
    set mean_late [mean $flop_late]
    set mean_early [mean $flop_early]
    set result [dict create sinks [llength $late] \
        insertion_late [list [mean $late] [least $late] [most $late]] \
        insertion_early [list [mean $early] [least $early] [most $early]] \
        register_mean [list $mean_late $mean_early]]

    foreach {direction pattern} $groups {
        set earliest inf
        set latest -inf
        foreach port [get_ports $pattern] {
            set arrival_max [get_property $port arrival_max]
            set arrival_min [get_property $port arrival_min]
            # an input that the slice does not read has no path and no window
            if {$direction eq "input" && ![string is double -strict [get_property $port slack_max]]} {
                continue
            }
            if {$direction eq "input" && abs([get_property $port slack_max]) > 1e6} {
                continue
            }
            if {$direction eq "input"} {
                set arrival_max [expr {$arrival_max + [get_property $port slack_max]}]
                set arrival_min [expr {$arrival_min - [get_property $port slack_min]}]
            }
            set latest [expr {max($latest, $arrival_max - $mean_late)}]
            set earliest [expr {min($earliest, $arrival_min - $mean_early)}]
        }
        dict set result $direction $pattern [list $earliest $latest]
    }
    return $result
}

# The two ends of the conditions that the top may give: the fastest edges into the lightest loads, and the
# slowest into the heaviest.
set conditions [dict get $budget_conditions $corner]
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set measured [dict create]
foreach end {0 1} name {fast slow} {
    set_input_transition [lindex [dict get $conditions clock_slew] $end] [get_ports clk]
    set_input_transition [lindex [dict get $conditions input_slew] $end] $data_inputs
    set_load [lindex [dict get $conditions output_load] $end] $outputs
    dict set measured $name [measure]
}

# every figure of both ends
set out [open $::env(BUDGET_OUT) w]
puts $out "# rate_slice at $corner on extracted wires, in ps, at the fast and the slow end of the conditions"
foreach name {fast slow} {
    set figures [dict get $measured $name]
    lassign [dict get $figures insertion_late] mean_late least_late most_late
    lassign [dict get $figures insertion_early] mean_early least_early most_early
    puts $out [format "%s insertion_late mean %.1f least %.1f most %.1f spread %.1f sinks %d" $name \
        $mean_late $least_late $most_late [expr {$most_late - $least_late}] [dict get $figures sinks]]
    puts $out [format "%s insertion_early mean %.1f least %.1f most %.1f spread %.1f" $name \
        $mean_early $least_early $most_early [expr {$most_early - $least_early}]]
    puts $out [format "%s register_mean late %.1f early %.1f" $name {*}[dict get $figures register_mean]]
    foreach {direction pattern} $groups {
        puts $out [format "%s %s %s %.1f %.1f" $name $direction $pattern {*}[dict get $figures $direction $pattern]]
    }
}
close $out

# The budget for flat timing, in whole picoseconds: insertion from the fast end's mean to the slow end's,
# input windows where both ends meet them, rounded inward, and output windows over both ends, rounded outward.
set fast [dict get $measured fast]
set slow [dict get $measured slow]
set out [open $::env(BUDGET_FILE) w]
puts $out "# rate_slice budget at $corner in ps and fF, written by flow/slice/budget.tcl from the routed slice"
puts $out "# and its extracted wires"
puts $out ""
puts $out "# conditions that the top gives at the slice's pins"
foreach key {clock_slew input_slew output_load} {
    puts $out "$key [dict get $conditions $key]"
}
puts $out ""
puts $out "# clock from the clk pin to the mean late arrival over every flop and memory clock pin, and the plan's spread"
puts $out [format "insertion %d %d" [expr {int(floor([lindex [dict get $fast insertion_late] 0]))}] \
    [expr {int(ceil([lindex [dict get $slow insertion_late] 0]))}]]
puts $out "spread 30"
puts $out ""
puts $out "# changes at the pins, from the mean register clock arrival"
foreach {direction pattern} $groups {
    lassign [dict get $fast $direction $pattern] fast_earliest fast_latest
    lassign [dict get $slow $direction $pattern] slow_earliest slow_latest
    if {$direction eq "input"} {
        set earliest [expr {int(ceil(max($fast_earliest, $slow_earliest)))}]
        set latest [expr {int(floor(min($fast_latest, $slow_latest)))}]
    } else {
        set earliest [expr {int(floor(min($fast_earliest, $slow_earliest)))}]
        set latest [expr {int(ceil(max($fast_latest, $slow_latest)))}]
    }
    puts $out "$direction $pattern $earliest $latest"
}
puts $out ""
puts $out "# clk is the insertion above, and scan_en is held by case analysis in both modes"
puts $out "ignore clk scan_en"
close $out
