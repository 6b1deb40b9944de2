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

set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : ""}]
if {$step ni {flat view}} {
    fail "VIEW_STEP is '$step', neither flat nor view"
    finish
}
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)
file mkdir $reports

set inputs [list $::env(SDC) $::env(TOP_NETLIST)]
if {$step eq "flat"} {
    lappend inputs $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF)
} else {
    lappend inputs $::env(VIEW_LIB)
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
if {$step eq "flat"} {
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

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$step eq "flat"} {
    read_spef $::env(TOP_SPEF)
    foreach instance $slices {
        read_spef -path $instance $::env(SLICE_SPEF)
    }
} elseif {[info exists ::env(VIEW_NO_DERATE)]} {
    # The view was written under the constraints' derates, so this variant takes them off its arcs.
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */rate_est]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */rate_est]
}

# Worst path of each port group, with the clock latencies that the flat run reads at the launch and
# capture ends. A port's budget counts from the reference register in flat timing, and from the clock
# port through the view, and the comparison adds those latencies back.
set groups {
    lvl_data    in  {lvl_data*}
    lvl_valid   in  {lvl_valid*}
    lvl_ready   out {lvl_ready*}
    rate_ready  in  {rate_ready}
    rate_data   out {rate_data*}
    rate_valid  out {rate_valid}
    apb_pwdata  in  {apb_pwdata*}
    apb_prdata  out {apb_prdata*}
}
set table [open $reports/$step.tsv w]
puts $table "step\tcorner\tcheck\tgroup\tdirection\tslack_ps\tlaunch_latency_ps\tcapture_latency_ps\tcrpr_ps\tstartpoint\tendpoint"
foreach {group direction pattern} $groups {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
        fail "no ports $pattern"
        continue
    }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach check {setup hold} {
        set delay [dict get {setup max hold min} $check]
        with_output_to_variable text [list report_checks -path_delay $delay $side $ports -digits 3 -format full]
        set file [open $reports/${step}_${check}_$group.rpt w]
        puts $file $text
        close $file
        set latencies [regexp -all -inline -line {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
        set slack ""
        regexp -line {^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack
        set crpr 0.0
        regexp -line {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> crpr
        set start ""
        set end ""
        regexp -line {^Startpoint: (\S+)} $text -> start
        regexp -line {^Endpoint: (\S+)} $text -> end
        if {$slack eq ""} {
            fail "$check $group: no path found"
            continue
        }
        set launch [expr {[llength $latencies] >= 2 ? [lindex $latencies 1] : 0.0}]
        set capture [expr {[llength $latencies] >= 4 ? [lindex $latencies 3] : 0.0}]
        puts $table [join [list $step $corner $check $group $direction $slack $launch $capture $crpr $start $end] \t]
        puts "FIGURE ${check}_${group}_slack_ps $slack"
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

finish
