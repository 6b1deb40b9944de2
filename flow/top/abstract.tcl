# Abstract of the top for the encoder core

source $::env(FLOW_DIR)/common/stage.tcl

read_db $::env(BUILD_DIR)/final.odb

set views $::env(BUILD_DIR)/views
file mkdir $views

# The core may route over the block on M6 in the six bands of the reconstruction bus alone, which
# the top keeps free of M6 across the whole die and marks with M6 blockages. Every other layer that
# the top uses is closed over the die: M1 to M5 and M7 for cells and signals, M8 for the grid, and M9
# between the supply pins. M3, M5 and M7 stay open in a strip along the spine's south edge, where the
# signal pins are, and the abstract then carries the top's own wires in that strip.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set strip [expr {round(0.384 * $micron)}]

set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"
            && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
        lappend bands [list [$box yMin] [$box yMax]]
    }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] != 6} {
    error "found [llength $bands] M6 bands across the die, not 6"
}

# signal pins and their span along the south edge
set pin_west [$die xMax]
set pin_east [$die xMin]
set supply_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "M9"} {
                    error "supply pin [$bterm getName] on $layer"
                }
                lappend supply_boxes [list [$box xMin] [$box xMax]]
                continue
            }
            if {$layer ni {M3 M5 M7} || [$box yMin] != [$die yMin]} {
                error "pin [$bterm getName] on $layer at y [$box yMin], not on M3, M5 or M7 at the south edge"
            }
            set pin_west [expr {min($pin_west, [$box xMin])}]
            set pin_east [expr {max($pin_east, [$box xMax])}]
        }
    }
}

proc obstruct {layer x1 y1 x2 y2} {
    if {$x2 > $x1 && $y2 > $y1} {
        odb::dbObstruction_create $::block [$::tech findLayer $layer] $x1 $y1 $x2 $y2
    }
}

set x1 [$die xMin]
set y1 [$die yMin]
set x2 [$die xMax]
set y2 [$die yMax]
foreach layer {M1 M2 M4 M8} {
    obstruct $layer $x1 $y1 $x2 $y2
}
foreach layer {M3 M5 M7} {
    obstruct $layer $x1 [expr {$y1 + $strip}] $x2 $y2
    obstruct $layer $x1 $y1 $pin_west [expr {$y1 + $strip}]
    obstruct $layer $pin_east $y1 $x2 [expr {$y1 + $strip}]
}
set bottom $y1
foreach band $bands {
    obstruct M6 $x1 $bottom $x2 [lindex $band 0]
    set bottom [lindex $band 1]
}
obstruct M6 $x1 $bottom $x2 $y2
set west $x1
foreach span [lsort -integer -index 0 $supply_boxes] {
    obstruct M9 $west $y1 [lindex $span 0] $y2
    set west [expr {max($west, [lindex $span 1])}]
}
obstruct M9 $west $y1 $x2 $y2
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
        obstruct [$layer getName] $x1 $y1 $x2 $y2
    }
}

set lef $views/rate_est.lef
write_abstract_lef $lef.full

# The writer also closes the bands, from the top's M6 blockages and the slices' own abstracts, which
# close M6 over each slice. The slices keep the bands free of M6 as well, so we cut the bands out of
# every M6 obstruction it wrote.
set source [open $lef.full]
set target [open $lef w]
set section ""
set layer ""
set cut 0
while {[gets $source line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        OBS { set section OBS }
        END { set section "" }
        LAYER { set layer [lindex $words 1] }
    }
    if {$section ne "OBS" || $layer ne "M6" || [lindex $words 0] ne "RECT"} {
        puts $target $line
        continue
    }
    lassign [lrange $words 1 4] left low right high
    set high [string trimright $high " ;"]
    set pieces {}
    set from $low
    foreach band $bands {
        set band_low [expr {[lindex $band 0] / double($micron)}]
        set band_high [expr {[lindex $band 1] / double($micron)}]
        if {$band_high <= $from || $band_low >= $high} {
            continue
        }
        if {$band_low > $from} {
            lappend pieces [list $from $band_low]
        }
        set from [expr {max($from, $band_high)}]
    }
    if {$from < $high} {
        lappend pieces [list $from $high]
    }
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $low $high]} {
        incr cut
    }
    foreach piece $pieces {
        puts $target [format "     RECT  %s %s %s %s ;" $left [lindex $piece 0] $right [lindex $piece 1]]
    }
}
close $source
close $target
file delete $lef.full
puts "abstract: [llength $bands] M6 bands open, $cut M6 obstructions cut"
