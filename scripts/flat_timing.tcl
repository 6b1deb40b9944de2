# Flat timing of rate_est with its four slices, one corner and mode a session

set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
set slices {u_slice_nw u_slice_sw u_slice_ne u_slice_se}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set failures {}
proc fail {message} {
    lappend ::failures $message
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

proc finish {} {
    foreach message $::failures {
        puts "FAIL $message"
    }
    if {[llength $::failures]} {
        puts "CHECK FAIL"
        exit 1
    }
    puts "CHECK PASS"
    exit 0
}

# Cells of one corner and the memories' single view. The estimate step needs them too, or its SPEF
# comes out in the wrong units.
proc read_cells {corner} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]
            if {![llength $found]} {
                fail "no $group $vt Liberty for corner $corner"
                finish
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach macro $::memories {
        read_liberty $::platform/lib/NLDM/$macro.lib
    }
}

# Placed levels have no extracted parasitics yet. This step reads one level's DEF, estimates its wires
# from the placement and writes them as SPEF, with the netlist of the same DEF beside it so that the two
# always agree.
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "estimate"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $memories {
        read_lef $platform/lef/$macro.lef
    }
    foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}] {
        read_lef $lef
    }
    read_cells SS
    read_def $::env(LEVEL_DEF)
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
    write_verilog $::env(NETLIST_OUT)
    exit 0
}

set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set reports $::env(REPORT_DIR)
file mkdir $reports
figure corner $corner
figure parasitics $parasitics
if {$parasitics eq "estimate"} {
    puts "NOTE parasitics are estimated from the placement, not extracted: every figure below is an estimate"
} elseif {$parasitics ne "extracted"} {
    fail "PARASITICS is $parasitics, neither extracted nor estimate"
    finish
}

# The constraints read the mode from SDC_MODE themselves, so it must be set, and to a mode they know.
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : ""}]
if {$mode ni {func shift}} {
    fail "SDC_MODE is '$mode', neither func nor shift"
    finish
}
figure mode $mode

# inputs
set inputs [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) $::env(SDC) $::env(BUDGET)]
foreach path $inputs {
    if {![file isfile $path]} {
        fail "missing input $path"
    }
}
if {[llength $failures]} {
    finish
}

read_cells $corner

# both levels, linked flat
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design rate_est

# The constraints' port budgets count from the mean clock arrival once a tree is built.
set ::clock_tree_built $::env(TREE_BUILT)
figure clock_tree_built $::clock_tree_built
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
foreach instance $slices {
    read_spef -path $instance $::env(SLICE_SPEF)
}

# Drivers without parasitics that drive nothing (unused memory outputs, spare ports) are allowed, and so
# are tie cells, whose nets are constant and never timed.
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set annotation [open $reports/annotation.txt]
set loaded [open $reports/unannotated_loaded.txt w]
set unannotated 0
set partial 0
set section ""
while {[gets $annotation line] >= 0} {
    if {[regexp {Found (\d+) unannotated drivers} $line]} {
        set section unannotated
    } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        set partial $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section eq "unannotated"} {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] && [get_property $pin is_port] == 0
            && [string match TIE* [get_property [get_property $pin instance] ref_name]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]])} {
            incr unannotated
            puts $loaded $name
        }
    }
}
close $annotation
close $loaded
figure unannotated_loaded_drivers $unannotated
figure partially_annotated_drivers $partial
if {$unannotated || $partial} {
    fail "$unannotated loaded drivers without parasitics and $partial with parasitics in part"
}

# setup and hold
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
figure setup_wns_ps [format %.1f $setup_wns]
figure setup_tns_ps [format %.1f $setup_tns]
figure hold_wns_ps [format %.1f $hold_wns]
figure hold_tns_ps [format %.1f $hold_tns]
if {$setup_wns < 0} {
    fail "setup slack [format %.1f $setup_wns] ps"
}
if {$hold_wns < 0} {
    fail "hold slack [format %.1f $hold_wns] ps"
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_checks -path_delay min -group_path_count 1000 -format end -digits 1 > $reports/hold_ends.rpt

# Slack by class of path
# The timer counts the memories among the registers, so they start and end the boundary classes too.
# Classes may share endpoints, and paths that stay inside one level belong to none.
set top_registers {}
set slice_registers {}
foreach cell [all_registers -edge_triggered] {
    if {[lsearch -exact $slices [lindex [split [get_full_name $cell] /] 0]] >= 0} {
        lappend slice_registers $cell
    } else {
        lappend top_registers $cell
    }
}
set memory_inputs {}
foreach cell [get_cells -hierarchical -filter "ref_name=~fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {![get_property $pin is_clock]} {
            lappend memory_inputs $pin
        }
    }
}
set classes [list \
    top_ports [list -from [all_inputs -no_clocks] -to $top_registers] \
    spine_to_slice [list -from $top_registers -to $slice_registers] \
    slice_to_spine [list -from $slice_registers -to $top_registers] \
    sram_inputs [list -to $memory_inputs]]
if {$mode eq "shift"} {
    set scan_ends [get_ports -quiet scan_out*]
    foreach cell [concat $top_registers $slice_registers] {
        lappend scan_ends {*}[get_pins -quiet [get_full_name $cell]/SI]
    }
    lappend classes scan_shift [list -to $scan_ends]
}

proc report_classes {check classes} {
    set delay [dict get {setup max hold min} $check]
    set table [open $::reports/${check}_classes.tsv w]
    puts $table "class\tendpoints\tworst_slack_ps\tstartpoint\tendpoint"
    foreach {class selection} $classes {
        set ends [dict create]
        set worst ""
        set paths {}
        # An empty -to stops the timer, so such a class skips it and fails below as one without endpoints.
        if {[llength [lindex $selection end]] && [catch {find_timing_paths -path_delay $delay {*}$selection \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint} paths]} {
            fail "$check class $class: $paths"
            continue
        }
        foreach path $paths {
            dict set ends [get_full_name [$path pin]] 1
            if {$worst eq "" || [$path slack] < [$worst slack]} {
                set worst $path
            }
        }
        if {$worst eq ""} {
            puts $table "$class\t0\t\t\t"
            fail "$check class $class matches no endpoint"
            continue
        }
        set slack [sta::time_sta_ui [$worst slack]]
        set start [get_full_name [$worst startpoint]]
        set end [get_full_name [$worst pin]]
        puts $table [format "%s\t%d\t%.1f\t%s\t%s" $class [dict size $ends] $slack $start $end]
        figure ${check}_${class}_endpoints [dict size $ends]
        figure ${check}_${class}_wns_ps [format %.1f $slack]
        figure ${check}_${class}_worst "$start -> $end"
        if {$slack < 0} {
            fail "$check class $class slack [format %.1f $slack] ps, $start to $end"
        }
        report_checks -path_delay $delay -from [$worst startpoint] -to [$worst pin] -fields {slew cap fanout} \
            -digits 1 > $::reports/${check}_${class}.rpt
    }
    close $table
}

report_classes hold $classes
report_classes setup $classes

# Clock sinks are every register clock pin and every memory clock pin on clk, at both levels.
set clock [get_clocks clk]
set sinks [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name=~fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        dict set sinks [get_full_name $pin] $pin
    }
}

set arrivals [open $reports/clock_arrivals.tsv w]
puts $arrivals "sink\tlate_ps\tearly_ps"
set late [dict create]
set early [dict create]
set untimed 0
dict for {name pin} $sinks {
    set latest [get_property $pin arrival_max_rise]
    set earliest [get_property $pin arrival_min_rise]
    if {$latest eq "" || $earliest eq ""} {
        incr untimed
        continue
    }
    dict set late $name $latest
    dict set early $name $earliest
    puts $arrivals [format "%s\t%.1f\t%.1f" $name $latest $earliest]
}
close $arrivals
figure clock_sinks [dict size $sinks]
if {$untimed} {
    fail "$untimed clock sinks have no clock arrival"
}
if {![dict size $late]} {
    fail "no clock sink found on clk"
    finish
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# skew and insertion over both levels
set late_values [dict values $late]
set early_values [dict values $early]
set insertion [tcl::mathfunc::max {*}$late_values]
set skew_late [spread $late_values]
set skew_early [spread $early_values]
set skew [expr {max($skew_late, $skew_early)}]
figure clock_insertion_ps [format %.1f $insertion]
figure clock_earliest_ps [format %.1f [tcl::mathfunc::min {*}$early_values]]
figure clock_skew_ps [format %.1f $skew]
figure clock_skew_late_ps [format %.1f $skew_late]
figure clock_skew_early_ps [format %.1f $skew_early]
figure clock_skew_with_derates_ps [format %.1f [expr {$insertion - [tcl::mathfunc::min {*}$early_values]}]]
if {$insertion > 595.0} {
    fail "clock insertion [format %.1f $insertion] ps, over 595"
}
if {$skew > 100.0} {
    fail "clock skew [format %.1f $skew] ps, over 100"
}

# budget
# The budget was measured at the mission period. Its input windows end where setup at that period ends,
# so in shift, where setup across the boundary is timed flat at 100 MHz, their latest side is reported and
# not judged. Every other figure of the budget holds in either mode.
if {$mode eq "shift"} {
    puts "NOTE mode shift: the latest side of the slice input windows is reported, not judged"
}
set failed_before_budget [llength $failures]
set budget [dict create insertion {} spread {} ignore {} groups {} clock_slew {} input_slew {} output_load {}]
set source [open $::env(BUDGET)]
set number 0
while {[gets $source line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        insertion -
        clock_slew -
        input_slew -
        output_load {
            dict set budget [lindex $words 0] [lrange $words 1 end]
        }
        spread {
            dict set budget spread [lindex $words 1]
        }
        ignore {
            dict set budget ignore [lrange $words 1 end]
        }
        input -
        output {
            dict lappend budget groups [lrange $words 0 3]
        }
        default {
            fail "budget line $number unparsed: $line"
        }
    }
}
close $source
foreach key {insertion spread groups clock_slew input_slew output_load} {
    if {![llength [dict get $budget $key]]} {
        fail "the budget gives no $key"
    }
}
foreach key {insertion clock_slew input_slew output_load} {
    set range [dict get $budget $key]
    if {[llength $range] && ([llength $range] != 2 || ![string is double -strict [lindex $range 0]]
            || ![string is double -strict [lindex $range 1]])} {
        fail "budget $key unparsed: $range"
    }
}
foreach group [dict get $budget groups] {
    if {[llength $group] != 4 || ![string is double -strict [lindex $group 2]] || ![string is double -strict [lindex $group 3]]} {
        fail "budget group unparsed: $group"
    }
}
if {[llength $failures] > $failed_before_budget} {
    finish
}
lassign [dict get $budget insertion] insertion_least insertion_most
set spread_most [dict get $budget spread]

set budget_report [open $reports/budget.tsv w]
puts $budget_report "slice\tdirection\tgroup\tpins\tearliest_ps\tlatest_ps\tbudget_earliest_ps\tbudget_latest_ps"
set top_late {}
dict for {name value} $late {
    if {[lsearch -exact $slices [lindex [split $name /] 0]] < 0} {
        lappend top_late $value
    }
}
set slice_means {}
foreach instance $slices {
    set own_late {}
    set own_early {}
    dict for {name value} $late {
        if {[string match $instance/* $name]} {
            lappend own_late $value
            lappend own_early [dict get $early $name]
        }
    }
    if {![llength $own_late]} {
        fail "$instance has no clock sinks"
        continue
    }
    set clock_pin [get_pins $instance/clk]
    set pin_arrival [get_property $clock_pin arrival_max_rise]
    if {$pin_arrival eq ""} {
        fail "$instance/clk has no clock arrival"
        continue
    }
    set late_mean [mean $own_late]
    set early_mean [mean $own_early]
    lappend slice_means $late_mean
    set slice_insertion [expr {$late_mean - $pin_arrival}]
    set slice_spread [spread $own_late]
    figure ${instance}_clock_pin_ps [format %.1f $pin_arrival]
    figure ${instance}_insertion_ps [format %.1f $slice_insertion]
    figure ${instance}_spread_ps [format %.1f $slice_spread]
    if {$slice_insertion < $insertion_least || $slice_insertion > $insertion_most} {
        fail "$instance insertion [format %.1f $slice_insertion] ps, outside $insertion_least to $insertion_most"
    }
    if {$slice_spread > $spread_most} {
        fail "$instance spread [format %.1f $slice_spread] ps, over $spread_most"
    }

    # The budget holds only under the conditions that it names: the slew at clk and at the inputs that
    # have arrivals, and the load on each output's net.
    lassign [dict get $budget clock_slew] slew_least slew_most
    set slews [list [get_property $clock_pin slew_max_rise] [get_property $clock_pin slew_min_rise]]
    figure ${instance}_clock_slew_ps [format %.1f [lindex $slews 0]]
    if {[tcl::mathfunc::max {*}$slews] > $slew_most || [tcl::mathfunc::min {*}$slews] < $slew_least} {
        fail "$instance clk slew [format %.1f [lindex $slews 0]] ps, outside $slew_least to $slew_most"
    }
    lassign [dict get $budget input_slew] slew_least slew_most
    set slews {}
    foreach pin [get_pins -quiet $instance/* -filter "direction==input"] {
        # the clock, and pins that the budget leaves out or that a constant holds, have no input slew to judge
        set port [string range [get_full_name $pin] [string length $instance/] end]
        set left_out [expr {[get_full_name $pin] eq [get_full_name $clock_pin]}]
        foreach pattern [dict get $budget ignore] {
            if {[string match $pattern $port]} {
                set left_out 1
            }
        }
        set arrival [get_property $pin arrival_max]
        if {$left_out || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            set slew [get_property $pin $property]
            lappend slews $slew
            if {![info exists slowest] || $slew > [lindex $slowest 0]} {
                set slowest [list $slew $port]
            }
        }
    }
    if {![llength $slews]} {
        fail "$instance: no input pin has a slew"
    } else {
        set slew_min [tcl::mathfunc::min {*}$slews]
        set slew_max [tcl::mathfunc::max {*}$slews]
        figure ${instance}_input_slew_ps "[format %.1f $slew_min] [format %.1f $slew_max]"
        if {$slew_max > $slew_most || $slew_min < $slew_least} {
            fail "$instance input slews [format %.1f $slew_min] to [format %.1f $slew_max] ps, outside $slew_least to $slew_most, slowest at [lindex $slowest 1]"
        }
    }
    unset -nocomplain slowest
    lassign [dict get $budget output_load] load_least load_most
    set loads {}
    foreach pin [get_pins -quiet $instance/* -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            lappend loads [expr {1e15 * [$net capacitance [sta::cmd_corner] max]}]
        }
    }
    if {![llength $loads]} {
        fail "$instance: no output pin has a net"
    } else {
        set load_min [tcl::mathfunc::min {*}$loads]
        set load_max [tcl::mathfunc::max {*}$loads]
        figure ${instance}_output_load_ff "[format %.2f $load_min] [format %.2f $load_max]"
        if {$load_max > $load_most || $load_min < $load_least} {
            fail "$instance output loads [format %.2f $load_min] to [format %.2f $load_max] fF, outside $load_least to $load_most"
        }
    }

    # Each change at a slice pin counts from the slice's mean register clock arrival, late against late and
    # early against early, as the slice's own constraints count it.
    set judged [dict create]
    foreach group [dict get $budget groups] {
        lassign $group direction pattern least most
        set pins [get_pins -quiet $instance/$pattern -filter "direction==$direction"]
        if {![llength $pins]} {
            fail "$instance has no $direction pins $pattern"
            continue
        }
        set latest -1e9
        set earliest 1e9
        set untimed 0
        foreach pin $pins {
            dict set judged [get_full_name $pin] 1
            set maximum [get_property $pin arrival_max]
            set minimum [get_property $pin arrival_min]
            if {$maximum eq "" || $minimum eq ""} {
                incr untimed
                continue
            }
            set latest [expr {max($latest, $maximum - $late_mean)}]
            set earliest [expr {min($earliest, $minimum - $early_mean)}]
        }

        # A pin that the slice leaves unread, or that carries a constant, has no arrival. These are
        # counted, and a group made only of them cannot be judged.
        set label [string trimright $pattern *]
        if {$untimed} {
            figure ${instance}_${direction}_${label}_untimed_pins $untimed
        }
        if {$untimed == [llength $pins]} {
            fail "$instance: no $direction pin $pattern has an arrival"
            continue
        }
        figure ${instance}_${direction}_${label}_earliest_ps [format %.1f $earliest]
        figure ${instance}_${direction}_${label}_latest_ps [format %.1f $latest]
        puts $budget_report [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%s\t%s" $instance $direction $pattern \
            [llength $pins] $earliest $latest $least $most]
        if {$earliest < $least} {
            fail "$instance $direction $pattern changes [format %.1f $earliest] ps after the mean clock, before $least"
        }
        if {$latest > $most && !($mode eq "shift" && $direction eq "input")} {
            fail "$instance $direction $pattern changes [format %.1f $latest] ps after the mean clock, after $most"
        }
    }

    # every slice pin has a group or is named as left out
    foreach pin [get_pins -quiet $instance/*] {
        set name [get_full_name $pin]
        set port [string range $name [string length $instance/] end]
        set left_out 0
        foreach pattern [dict get $budget ignore] {
            if {[string match $pattern $port]} {
                set left_out 1
            }
        }
        if {!$left_out && ![dict exists $judged $name]} {
            fail "$name is in no budget group"
        }
    }
}
close $budget_report

# spine sinks against the slices' mean
if {[llength $top_late] && [llength $slice_means]} {
    set slice_mean [mean $slice_means]
    figure spine_sinks [llength $top_late]
    figure spine_offset_min_ps [format %.1f [expr {[tcl::mathfunc::min {*}$top_late] - $slice_mean}]]
    figure spine_offset_max_ps [format %.1f [expr {[tcl::mathfunc::max {*}$top_late] - $slice_mean}]]
}

finish
