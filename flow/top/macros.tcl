# Slices and table store, found by master; a slice takes its corner from its instance name

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc bbox_um {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# Slices: west ones R0 and east ones MY, so that every port edge faces the spine
set slices [instances_of rate_slice]
if {[llength $slices] != 4} {
    error "expected 4 slices, found [llength $slices]"
}
foreach inst $slices {
    if {![regexp {_(n|s)(w|e)$} [$inst getName] -> row side]} {
        error "slice [$inst getName] names no corner"
    }
    set x [expr {$side eq "w" ? 0.0 : $spine_right}]
    set y [expr {$row eq "s" ? 0.0 : $north_row}]
    set orient [expr {$side eq "w" ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "slice %-12s %-3s %s" [$inst getName] $orient [bbox_um $inst]]
}

# Table store: one column in the middle of the spine's north end, the probability
# table on top, both with their pins to the west.
set probability [instances_of fakeram_256x128]
set pareto [instances_of fakeram_256x64]
if {[llength $probability] != 1 || [llength $pareto] != 1} {
    error "expected one probability and one Pareto SRAM, found [llength $probability] and [llength $pareto]"
}
set sram_width [expr {[[[lindex $probability 0] getMaster] getWidth] / double($dbu)}]
set sram_x [expr {$spine_left + ($spine_width - $sram_width) / 2.0}]
set sram_top [expr {$die_height - $macro_halo}]
foreach inst [concat $probability $pareto] {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {0.27 * floor(($sram_top - $height) / 0.27)}]
    place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation R0
    $inst setPlacementStatus FIRM
    puts [format "sram %-45s %s" [$inst getName] [bbox_um $inst]]
    set sram_top [expr {$y - 2 * $macro_halo}]
}
