# Hold cells by what they serve: memories, the slice boundary, the top's ports, scan shift, the rest

proc cell_area {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# The far ends of a chain of hold cells: the pins it loads, and the pin or port that drives it
proc hold_chain_ends {inst added} {
    set loads {}
    set work [list [[$inst findITerm Y] getNet]]
    while {[llength $work]} {
        set work [lassign $work net]
        foreach bterm [$net getBTerms] {
            lappend loads port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[dict exists $added [$load getName]] || [regexp {^BUF} [[$load getMaster] getName]]} {
                lappend work [[$load findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    set source ""
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set source port
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || !([dict exists $added [[$driver getInst] getName]]
                || [regexp {^BUF} [[[$driver getInst] getMaster] getName]])} {
            set source $driver
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list $loads $source
}

# What starts the paths into a net: ports, slices, memories or registers, through at most limit cells of logic
proc cone_starts {net limit} {
    set starts {}
    set work [list $net]
    set seen [dict create]
    while {[llength $work] && [dict size $seen] < $limit} {
        set work [lassign $work net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} {
            dict set starts port 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq "rate_slice"} {
                dict set starts slice 1
            } elseif {[string match fakeram* $master]} {
                dict set starts memory 1
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                dict set starts register 1
            } else {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend work [$input getNet]
                    }
                }
            }
        }
    }
    dict keys $starts
}

proc report_hold_buffers {before report} {
    set block [ord::get_db_block]
    set known [dict create]
    foreach name $before {
        dict set known $name 1
    }
    set added [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            dict set added [$inst getName] $inst
        }
    }
    set classes {memory_inputs memory_outputs slice_boundary top_ports scan_shift other}
    foreach class $classes {
        set count($class) 0
        set area($class) 0.0
    }
    set out [open $report w]
    dict for {name inst} $added {
        lassign [hold_chain_ends $inst $added] loads source
        set class other
        foreach load $loads {
            if {$load eq "port"} {
                set class top_ports
            } elseif {[string match fakeram* [[[$load getInst] getMaster] getName]]} {
                set class memory_inputs
            } elseif {[[[$load getInst] getMaster] getName] eq "rate_slice"} {
                set class slice_boundary
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                set class scan_shift
            }
        }
        if {$class eq "other"} {
            set starts [cone_starts [[$inst findITerm A] getNet] 200]
            if {"slice" in $starts} {
                set class slice_boundary
            } elseif {"port" in $starts} {
                set class top_ports
            } elseif {"memory" in $starts} {
                set class memory_outputs
            }
        }
        incr count($class)
        set area($class) [expr {$area($class) + [cell_area $inst]}]
        puts $out "$class $name [[$inst getMaster] getName]"
    }
    close $out

    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
            set total [expr {$total + [cell_area $inst]}]
        }
    }
    set hold_area 0.0
    foreach class $classes {
        puts [format "hold buffers %-15s %5d  %8.1f um2" $class $count($class) $area($class)]
        set hold_area [expr {$hold_area + $area($class)}]
    }
    puts [format "hold buffers all             %5d  %8.1f um2, %.1f%% of %.1f um2 of cells" \
        [dict size $added] $hold_area [expr {100.0 * $hold_area / $total}] $total]
}
