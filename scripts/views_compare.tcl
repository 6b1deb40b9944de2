# Port paths of rate_est timed flat and through its timing view, one corner a session (VIEW_STEP)

set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
set slices {u_slice_nw u_slice_sw u_slice_ne u_slice_se}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set failures {}
proc fail {message} {
    lappend ::failures $message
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

# every register and memory clock pin of both levels on clk, once each
proc clock_sinks {} {
    set sinks [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach cell [get_cells -hierarchical -filter "ref_name=~fake*"] {
        foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    puts "FIGURE flat_sinks [dict size $sinks]"
    return [dict values $sinks]
}

# earliest and latest clock arrival over the sinks
proc insertion {label sinks} {
    set latest ""
    set earliest ""
    foreach pin $sinks {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            fail "$label: no clock arrival at [get_full_name $pin]"
            return
        }
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
        if {$earliest eq "" || $early < [lindex $earliest 0]} {
            set earliest [list $early [get_full_name $pin]]
        }
    }
    if {$latest eq ""} {
        fail "$label: no clock sink on clk"
        return
    }
    puts "FIGURE ${label}_max_ps [lindex $latest 0]"
    puts "FIGURE ${label}_min_ps [lindex $earliest 0]"
    puts "NOTE $label latest at [lindex $latest 1], earliest at [lindex $earliest 1]"
}

set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : ""}]
if {$step ni {flat view clock}} {
    fail "VIEW_STEP is '$step', not flat, view or clock"
    finish
}
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : ""}]
if {$mode ni {func shift}} {
    fail "SDC_MODE is '$mode', neither func nor shift"
    finish
}
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)
file mkdir $reports

set inputs [list $::env(SDC) $::env(TOP_NETLIST)]
if {$step eq "view"} {
    lappend inputs $::env(VIEW_LIB)
} else {
    lappend inputs $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF)
}
if {$step eq "clock"} {
    lappend inputs $reports/flat.log
}
foreach path $inputs {
    if {![file isfile $path]} {
        fail "missing input $path"
    }
}
if {[llength $failures]} {
    finish
}

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
    }
}

# The view stands alone in a wrapper with the top's own ports, so that the constraints apply unchanged.
if {$step ne "view"} {
    foreach macro $memories {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(SLICE_NETLIST)
    link_design rate_est
    set ::clock_tree_built 1
} else {
    read_liberty $::env(VIEW_LIB)
    set netlist [open $::env(TOP_NETLIST)]
    set declarations {}
    set names {}
    set inside 0
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*module\s+rate_est\s*\(} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][\w]*)\s*;} $line -> direction range name]} {
            lappend declarations "$direction $range$name;"
            lappend names $name
        } elseif {$inside && [regexp {^\s*endmodule} $line]} {
            break
        }
    }
    close $netlist
    if {![llength $names]} {
        fail "no ports of rate_est in $::env(TOP_NETLIST)"
        finish
    }
    set wrapper [open $reports/wrapper.v w]
    puts $wrapper "module rate_est_view ([join $names {, }]);"
    foreach declaration $declarations {
        puts $wrapper "  $declaration"
    }
    puts $wrapper "  rate_est u_rate_est ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $reports/wrapper.v
    link_design rate_est_view
    set ::clock_tree_built 0
}

# The view's tree paths start at the clk pin with an ideal edge of a given slew, and the clock step times
# flat in the same way: no driving cell on the port, whose delay would enter every arrival, and the slew
# that the driving cell gave the port in the flat step.
if {$step eq "clock"} {
    set flat_log [open $reports/flat.log]
    set text [read $flat_log]
    close $flat_log
    set clock_slew ""
    regexp -line {^FIGURE clk_slew_ps (\S+)$} $text -> clock_slew
    if {![string is double -strict $clock_slew] || ![regexp -line {^CHECK PASS$} $text]} {
        fail "$reports/flat.log gives no clk slew of a passed flat step"
        finish
    }
    set ::env(SDC_NO_DRIVER) 1
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$step ne "view"} {
    read_spef $::env(TOP_SPEF)
    foreach instance $slices {
        read_spef -path $instance $::env(SLICE_SPEF)
    }
} elseif {[info exists ::env(VIEW_NO_DERATE)]} {
    # The view was written under the constraints' derates, so this variant takes them off its arcs.
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */rate_est]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */rate_est]
}

# Clock arrivals at every sink, with the constraints' derates and without them
if {$step eq "clock"} {
    set sinks [clock_sinks]
    set_input_transition $clock_slew [get_ports clk]
    puts "FIGURE clk_slew_ps [get_property [get_ports clk] slew_max_rise]"
    insertion flat_insertion $sinks
    unset_timing_derate
    insertion flat_insertion_no_derate $sinks
    finish
}

# Worst path of every port, with the clock latencies and the reconvergence credit that the flat run reads
# at the launch and capture ends. A port's budget counts from the reference register in flat timing, and
# from the clock port through the view, and the comparison adds those latencies back. The credit depends
# on the port's own register, so the two steps are compared port by port and not by each group's worst.
set groups {
    lvl_data    in  {lvl_data*}
    lvl_valid   in  {lvl_valid*}
    lvl_ready   out {lvl_ready*}
    rate_ready  in  {rate_ready}
    rate_data   out {rate_data*}
    rate_valid  out {rate_valid}
    apb_pwdata  in  {apb_pwdata*}
    apb_prdata  out {apb_prdata*}
    scan_in     in  {scan_in*}
    scan_out    out {scan_out*}
}
set table [open $reports/$step.tsv w]
puts $table "step\tcorner\tmode\tcheck\tgroup\tdirection\tslack_ps\tlaunch_latency_ps\tcapture_latency_ps\tcrpr_ps\tstartpoint\tendpoint"
foreach {group direction pattern} $groups {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
        fail "no ports $pattern"
        continue
    }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach check {setup hold} {
        set delay [dict get {setup max hold min} $check]
        set worst ""
        foreach port $ports {
            with_output_to_variable text [list report_checks -path_delay $delay $side $port -digits 3 -format full]
            set slack ""
            regexp -line {^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack
            if {$slack eq ""} {
                continue
            }
            set latencies [regexp -all -inline -line {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
            set crpr 0.0
            regexp -line {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> crpr
            set start ""
            set end ""
            regexp -line {^Startpoint: (\S+)} $text -> start
            regexp -line {^Endpoint: (\S+)} $text -> end
            set launch [expr {[llength $latencies] >= 2 ? [lindex $latencies 1] : 0.0}]
            set capture [expr {[llength $latencies] >= 4 ? [lindex $latencies 3] : 0.0}]
            puts $table [join [list $step $corner $mode $check $group $direction $slack $launch $capture $crpr $start $end] \t]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $text]
            }
        }
        if {$worst eq ""} {
            fail "$check $group: no path found"
            continue
        }
        set file [open $reports/${step}_${check}_$group.rpt w]
        puts $file [lindex $worst 1]
        close $file
        puts "FIGURE ${check}_${group}_slack_ps [lindex $worst 0]"
    }
}
close $table

# clock slew at the clk port, which indexes the view's tree paths
if {$step eq "flat"} {
    set pin [get_ports clk]
} else {
    set pin [get_pins u_rate_est/clk]
}
set slew [get_property $pin slew_max_rise]
if {$slew eq ""} {
    fail "no slew at clk"
} else {
    puts "FIGURE clk_slew_ps $slew"
}

# Clock arrivals with the port's driving cell, as flat timing's own runs give them
if {$step eq "flat"} {
    insertion flat_arrival [clock_sinks]
}

finish
