# Spare islands for metal-only changes

# island mix, by the row of the island each cell stands in
set spare_mix {
    0 {SDFHx1 TIELOx1 INVx2 INVx2 BUFx4 NAND2x1 NAND2x1 XOR2x1 HB1xp67 HB1xp67}
    1 {SDFHx1 NOR2x1 NOR2x1 AND2x2 OR2x2 AOI22x1 OAI22x1}
}
set spare_vt R

# Widest row of the island, in sites
proc spare_island_sites {} {
    global spare_mix spare_vt
    set db [ord::get_db]
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set widest 0
    foreach {row cells} $spare_mix {
        set width 0
        foreach cell $cells {
            incr width [[$db findMaster ${cell}_ASAP7_75t_$spare_vt] getWidth]
        }
        set widest [expr {max($widest, $width)}]
    }
    expr {$widest / $site}
}

# Rows of the core, each as {x0 y0 x1 y1 orient}
proc spare_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    }
    return $rows
}

# Boxes of every fixed instance, macros with their halo
proc spare_taken {halo} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        set grow [expr {[$inst isBlock] ? $halo : 0}]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    return $boxes
}

# Orientation of the row that holds x0..x1 at y, or "" where no row holds it
proc spare_row_at {rows x0 x1 y} {
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1 orient
        if {$y == $ry0 && $x0 >= $rx0 && $x1 <= $rx1} {
            return $orient
        }
    }
    return ""
}

proc spare_clear {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Lower left corner, in database units, of the free two-row place nearest to x y (um), within reach um
# in each direction and between low and high um in x
proc spare_find_place {x y low high reach halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set first [lindex [$block getRows] 0]
    set site [[$first getSite] getWidth]
    set height [[$first getSite] getHeight]
    set origin_x [[$first getBBox] xMin]
    set origin_y [[$first getBBox] yMin]
    set width [expr {[spare_island_sites] * $site}]
    set span [expr {round($reach * $dbu)}]

    set target_x [expr {round($x * $dbu) - $width / 2}]
    set target_y [expr {$origin_y + $height * ((round($y * $dbu) - $height - $origin_y) / $height)}]
    set x_first [expr {max($target_x - $span, round($low * $dbu))}]
    set x_first [expr {$origin_x + $site * int(ceil(($x_first - $origin_x) / double($site)))}]
    set x_last [expr {min($target_x + $span, round($high * $dbu) - $width)}]

    # rows and taken boxes near the window
    set rows {}
    foreach row [spare_rows] {
        lassign $row rx0 ry0 rx1 ry1
        if {$ry1 >= $target_y - $span && $ry0 <= $target_y + $span + 2 * $height} {
            lappend rows $row
        }
    }
    set boxes {}
    foreach box [spare_taken [expr {round($halo * $dbu)}]] {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 >= $x_first && $bx0 <= $x_last + $width && $by1 >= $target_y - $span && $by0 <= $target_y + $span + 2 * $height} {
            lappend boxes $box
        }
    }

    set best {}
    set best_distance 1e30
    set steps [expr {$span / $height}]
    for {set row_step -$steps} {$row_step <= $steps} {incr row_step} {
        set y0 [expr {$target_y + $row_step * $height}]
        for {set x0 $x_first} {$x0 <= $x_last} {incr x0 $site} {
            set distance [expr {hypot($x0 - $target_x, $y0 - $target_y)}]
            if {$distance >= $best_distance} continue
            set x1 [expr {$x0 + $width}]
            if {[spare_row_at $rows $x0 $x1 $y0] eq "" || [spare_row_at $rows $x0 $x1 [expr {$y0 + $height}]] eq ""} continue
            if {![spare_clear $boxes $x0 $y0 $x1 [expr {$y0 + 2 * $height}]]} continue
            set best [list $x0 $y0]
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "no free place for a spare island near ($x, $y)"
    }
    return $best
}

# One island with its lower left corner at x0 y0 (database units). Every gate input goes to the island's
# tie cell and every gate output stays open. The flops take D from the tie cell, SE from scan_en and CLK
# from the clock, and the stitcher later puts them into the chains. Gates and the tie cell are kept out
# of repair; the flops are not, since the stitcher and the tree builder must connect them.
proc spare_island {name x0 y0 clock_net scan_net} {
    global spare_mix spare_vt
    set block [ord::get_db_block]
    set db [ord::get_db]
    set rows [spare_rows]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]

    set tie_net [odb::dbNet_create $block ${name}_tie]
    set cells {}
    set inputs {}
    set count 0
    foreach {row names} $spare_mix {
        set x $x0
        set y [expr {$y0 + $row * $height}]
        set orient [spare_row_at $rows $x [expr {$x + 1}] $y]
        foreach cell $names {
            set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
            set inst [odb::dbInst_create $block $master ${name}_${count}_$cell]
            incr count
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend cells $inst
            incr x [$master getWidth]

            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[string match SDFH* $cell]} {
                    switch $pin {
                        D { $iterm connect $tie_net }
                        SE { $iterm connect $scan_net }
                        CLK { $iterm connect $clock_net }
                    }
                } elseif {[string match TIELO* $cell]} {
                    $iterm connect $tie_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {![string match SDFH* $cell]} {
                $inst setDoNotTouch 1
            }
        }
    }
    $tie_net setDoNotTouch 1
    return $cells
}

# Spare map: island, instance, cell and lower left corner in um
proc spare_write_map {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend spares [list [$inst getName] $inst]
        }
    }
    set out [open $file w]
    puts $out "island\tinstance\tcell\tx\ty"
    foreach spare [lsort -dictionary -index 0 $spares] {
        lassign $spare name inst
        regexp {^spare_([^_]+)_} $name -> island
        lassign [$inst getLocation] x y
        puts $out [format "%s\t%s\t%s\t%.3f\t%.3f" $island $name [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    close $out
    return [llength $spares]
}
