# Stage checks: constraints that leave endpoints untimed, cells off the supply, a broken grid, an illegal placement

proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $report
    if {[file size $report] > 0} {
        error "the constraints leave gaps, see $report"
    }
}

proc check_supply {report} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                lappend open "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $report.$net
    }
}

proc check_legal {report} {
    check_placement -verbose -report_file_name $report
    if {[file exists $report] && [file size $report] > 0} {
        error "illegal placement, see $report"
    }
}
