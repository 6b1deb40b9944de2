# The slice's budget at one corner (CORNER), on the routed slice and its extracted wires

source $::env(FLOW_DIR)/common/stage.tcl

read_db $::env(BUILD_DIR)/6_final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/6_final.spef
read_sdc $::env(SDC)
read_spef $::env(BUILD_DIR)/6_final.spef
source $::env(FLOW_DIR)/common/clock_report.tcl

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# clock, counted from the arrival at the clk pin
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

set out [open $::env(BUDGET_OUT) w]
puts $out "# rate_slice at $corner on extracted wires, in ps"
puts $out [format "clock_pin %.1f %.1f" $pin_early $pin_late]
puts $out [format "insertion_late mean %.1f least %.1f most %.1f spread %.1f sinks %d" [mean $late] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] [llength $late]]
puts $out [format "insertion_early mean %.1f least %.1f most %.1f spread %.1f" [mean $early] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
puts $out [format "register_mean late %.1f early %.1f" $mean_late $mean_early]

# Inputs: the window of arrivals that every path from the group still meets, from the arrival the
# constraints give and the slack they leave. Outputs: the earliest and latest change. Both count from the
# registers' mean clock arrival, late against late and early against early.
set groups {
    input lvl_valid* input lvl_data* input tbl_we* input tbl_addr* input tbl_data* input lane_hold
    input rst_n input scan_in* output lvl_ready* output blk_valid* output blk_data* output idle
    output scan_out*
}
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
    puts $out [format "%s %s %.1f %.1f" $direction $pattern $earliest $latest]
}
close $out
