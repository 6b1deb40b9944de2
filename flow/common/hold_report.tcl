# Hold buffers by what they protect: memory inputs, slice inputs, scan shift paths, other paths

# Pins at the end of a chain of new cells, walking forward from a net.
proc chain_loads {net added} {
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[dict exists $added [$inst getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[chain_loads [$out getNet] $added]
                }
            }
        } else {
            lappend loads $pin
        }
    }
    return $loads
}

# Whether the chain that holds a new cell starts at a port, directly or through the port's buffer.
proc chain_from_port {inst added} {
    for {set step 0} {$step < 1000} {incr step} {
        set net {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![dict exists $added [$inst getName]]} {
            # the port buffer
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
                    return 1
                }
            }
            return 0
        }
    }
    return 0
}

proc report_hold_buffers {before file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set known [dict create]
    foreach name $before {
        dict set known $name 1
    }
    set added [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]]} {
            dict set added [$inst getName] $inst
        }
    }

    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }

    foreach class {memory port scan other} {
        dict set count $class 0
        dict set area $class 0.0
    }
    set report [open $file w]
    dict for {name inst} $added {
        set loads {}
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set loads [chain_loads [$out getNet] $added]
            }
        }
        set class other
        foreach pin $loads {
            if {[[[$pin getInst] getMaster] isBlock]} {
                set class memory
            }
        }
        if {$class eq "other"} {
            foreach pin $loads {
                if {[[$pin getMTerm] getName] eq "SI"} {
                    set class scan
                }
            }
        }
        if {$class eq "other" && [chain_from_port $inst $added]} {
            set class port
        }
        set master [$inst getMaster]
        set cell [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        dict incr count $class
        dict set area $class [expr {[dict get $area $class] + $cell}]
        puts $report "$name [$master getName] $class"
    }
    close $report

    set total 0.0
    foreach class {memory port scan other} {
        set total [expr {$total + [dict get $area $class]}]
        puts [format "hold buffers %-6s %5d cells %8.1f um2" $class [dict get $count $class] [dict get $area $class]]
    }
    puts [format "hold buffers all    %5d cells %8.1f um2, %.1f%% of %.1f um2 of cells" [dict size $added] $total \
        [expr {100.0 * $total / $cell_area}] $cell_area]
}
