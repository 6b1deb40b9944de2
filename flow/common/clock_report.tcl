# Clock arrival at every sink of one clock, flops and memory clock pins alike, at each corner

proc clock_sinks {clock} {
    set sinks [flop_clock_pins $clock]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc flop_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {![string match fake* [get_property [get_property $pin instance] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Early and late arrival of the rising edge at a pin, in ps.
proc rise_arrival {pin scene} {
    global corners
    set options [expr {[llength $corners] > 1 ? [list -scene $scene] : {}}]
    with_output_to_variable text [list report_arrival {*}$options -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Writes STEM_CORNER.tsv with every sink and prints mean, least, most and spread of the late and early arrivals.
proc report_clock_arrivals {clock stem} {
    global corners
    set sinks [clock_sinks $clock]
    foreach scene $corners {
        set table [open ${stem}_$scene.tsv w]
        puts $table "sink\tkind\tearly_ps\tlate_ps"
        set late {}
        set early {}
        set middle {}
        set memory_late {}
        foreach pin $sinks {
            lassign [rise_arrival $pin $scene] e l
            set kind [expr {[string match fake* [get_property [get_property $pin instance] ref_name]] ? "memory" : "flop"}]
            puts $table [format "%s\t%s\t%.1f\t%.1f" [get_full_name $pin] $kind $e $l]
            lappend late $l
            lappend early $e
            lappend middle [expr {($e + $l) / 2.0}]
            if {$kind eq "memory"} {
                lappend memory_late $l
            }
        }
        close $table
        foreach side {middle late early} {
            set values [set $side]
            set least [tcl::mathfunc::min {*}$values]
            set most [tcl::mathfunc::max {*}$values]
            puts [format "clock %s %s %s: %d sinks, mean %.1f, least %.1f, most %.1f, spread %.1f ps" $clock $scene \
                $side [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $least $most \
                [expr {$most - $least}]]
        }
        if {[llength $memory_late]} {
            puts [format "clock %s %s late at memories: least %.1f, most %.1f ps" $clock $scene \
                [tcl::mathfunc::min {*}$memory_late] [tcl::mathfunc::max {*}$memory_late]]
        }
    }
}

# Mean arrival at the flops, midway between early and late as the port budgets count it, at the first
# corner unless another is named, in ps.
proc flop_clock_mean {clock {scene ""}} {
    global corners
    if {$scene eq ""} {
        set scene [lindex $corners 0]
    }
    set flops [flop_clock_pins $clock]
    set sum 0.0
    foreach pin $flops {
        lassign [rise_arrival $pin $scene] early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    expr {$sum / [llength $flops]}
}

# Worst setup and hold slack at each corner, in ps.
proc report_corner_slacks {} {
    global corners
    foreach scene $corners {
        foreach side {max min} {
            with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only -digits 1]
            regexp {(-?[0-9.]+)} [lindex [split [string trim $text] "\n"] end] -> slack
            puts [format "slack %s %s %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] $slack]
        }
    }
}
