# Memory placement. Each memory is found by its master and takes its lane from its instance path.

proc memories_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc lane_of {inst} {
    if {![regexp {lane[^0-9./]*([0-3])} [$inst getName] -> lane]} {
        error "no lane in the instance path [$inst getName]"
    }
    return $lane
}

# Places an instance with the lower left corner of its outline at x y, moved onto the sites and rows, and
# then by whole rows (up, or down for a step of -1) until its M4 pins lie on M4 tracks. Rows of 0.27 um
# step through the 0.048 um track pitch in eight rows, so a memory moves 1.89 um at most.
proc place_memory {inst x y orient {step 1}} {
    global core_left core_bottom
    set x [expr {$core_left + 0.054 * round(($x - $core_left) / 0.054)}]
    set y [expr {$core_bottom + 0.27 * round(($y - $core_bottom) / 0.27)}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    set pin_y [m4_pin_offset $inst]
    set track [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
    set rows 0
    while {1} {
        set moved [expr {$y + $step * 0.27 * $rows}]
        set offset [expr {(round($moved * $dbu) - [$box yMin] + $pin_y - [lindex $track 0]) % ([lindex $track 1] - [lindex $track 0])}]
        if {$offset == 0} {
            break
        }
        incr rows
        if {$rows == 8} {
            error "no row puts the M4 pins of [$inst getName] on M4 tracks"
        }
    }
    set y $moved
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "memory %-50s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Height of the centre of the first M4 signal pin above the instance's origin, as oriented.
proc m4_pin_offset {inst} {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [[$pin getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq "M4"} {
                    lassign [$pin getAvgXY] found x y
                    return $y
                }
            }
        }
    }
    error "[$inst getName] has no M4 signal pin"
}

set cost_rams [memories_of fakeram_256x128]
set buffers [memories_of fakeregfile_128x64]
set energy_maps [memories_of fakeregfile_32x46]
if {[llength $cost_rams] != 4 || [llength $buffers] != 3 || [llength $energy_maps] != 3} {
    error "expected 4 cost tables, 3 level buffers and 3 energy maps, found [llength $cost_rams], [llength $buffers], [llength $energy_maps]"
}

# Lengths rounded up to whole sites and rows, so that memories stacked at these pitches never overlap.
proc on_sites {length} {
    expr {0.054 * ceil($length / 0.054 - 1e-6)}
}
proc on_rows {length} {
    expr {0.27 * ceil($length / 0.27 - 1e-6)}
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ram_width 16.72
set ram_height 84.0
set column_a $core_left
set column_b [expr {$column_a + $ram_width + $column_gap}]

if {$core_top - $core_bottom >= 2 * $ram_height + 2 * $macro_halo} {
    # Two columns with their pins to the east, each standing on the south edge. Column B serves lanes 0
    # and 1, column A lanes 2 and 3, the odd lane on top.
    foreach inst $cost_rams {
        set lane [lane_of $inst]
        set x [expr {$lane < 2 ? $column_b : $column_a}]
        set y [expr {$core_bottom + ($lane % 2) * [on_rows $ram_height]}]
        place_memory $inst $x $y MY
    }

    # Level buffers and energy maps stand against the west face of column B with their pins to the
    # west, lane 2's buffer at the south edge and lane 3's from the north edge down.
    set x_regfile [expr {$column_b - $macro_halo}]
    set lane3_buffers {}
    set lane3_maps {}
    foreach inst [concat $buffers $energy_maps] {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {[lane_of $inst] != 3} {
            place_memory $inst [expr {$x_regfile - $width}] $core_bottom R0
            set y_south [expr {[[$inst getBBox] yMax] / double($dbu) + $macro_halo}]
        } elseif {$inst in $buffers} {
            lappend lane3_buffers $inst
        } else {
            lappend lane3_maps $inst
        }
    }

    # The grid has no M6 over a band, so a memory there draws its current along M5 alone. An energy map
    # half inside band 2 dropped 3% of the supply, against 0.6% for a level buffer, which has more rails
    # and straps. An energy map that would reach into a band therefore moves below it, and the first one
    # takes the rows above the top band, which are too short for a level buffer.
    set y_north $core_top
    foreach inst [concat [lrange $lane3_maps 0 0] $lane3_buffers [lrange $lane3_maps 1 end]] {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [on_rows [expr {[$master getHeight] / double($dbu)}]]
        set y [expr {$y_north - $height}]
        if {$inst in $lane3_maps} {
            foreach band $bands {
                lassign $band low high
                if {$y < $high && $y + $height > $low} {
                    set y [expr {$low - $height}]
                }
            }
        }
        if {$y < $y_south} {
            error "lane 3's memories reach down to lane 2's level buffer"
        }
        place_memory $inst [expr {$x_regfile - $width}] $y R0 -1
        set y_north [expr {[[$inst getBBox] yMin] / double($dbu) - $macro_halo}]
    }
} else {
    # A short slice takes the four cost tables in one row along the north edge, in pairs whose pins face
    # each other across a channel: lanes 2 and 3 to the west, lanes 0 and 1 to the east, with room for
    # the port wires between the last table and the east edge. The register files stand in a row under
    # the west pair with their pins to the west.
    set east_room 12.0
    set channel [on_sites [expr {($core_right - $core_left - 4 * [on_sites $ram_width] - $east_room) / 2.0}]]
    set y [expr {$core_top - [on_rows $ram_height]}]
    set x $core_left
    foreach lane {2 3 0 1} orient {MY R0 MY R0} gap [list $channel 0 $channel 0] {
        foreach inst $cost_rams {
            if {[lane_of $inst] == $lane} {
                place_memory $inst $x $y $orient
            }
        }
        set x [expr {$x + [on_sites $ram_width] + $gap}]
    }
    set x $core_left
    foreach inst [concat $buffers $energy_maps] {
        set master [$inst getMaster]
        set height [expr {[$master getHeight] / double($dbu)}]
        place_memory $inst $x [expr {$y - $macro_halo - [on_rows $height]}] R0
        set x [expr {$x + [on_sites [expr {[$master getWidth] / double($dbu)}]] + $macro_halo}]
    }
}
