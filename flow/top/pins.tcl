# Every signal pin where release 1.2 has it, from the committed pin list
# Pin placement follows the first global placement, which follows the synthesized netlist, and that
# changes with every new slice view. The encoder core's routing is drawn to release 1.2's pins, so the
# top takes each pin's layer, place and shapes from that list instead. The supply pins come from the grid.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set list [open $::env(FLOW_DIR)/top/pin_order.tsv]
set placed 0
while {[gets $list line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} continue
    lassign [split $line "\t"] name port direction layer x y orient shapes
    if {$name in {VDD VSS}} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of the list is not a port of the top"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [split $shapes ","] {
        lassign $shape shape_layer x0 y0 x1 y1
        odb::dbBox_create $bpin [$tech findLayer $shape_layer] [expr {$x + $x0}] [expr {$y + $y0}] \
            [expr {$x + $x1}] [expr {$y + $y1}]
    }
    $bpin setPlacementStatus PLACED
    incr placed
}
close $list

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        error "port [$bterm getName] is not in the pin list"
    }
}
puts "pins: $placed placed from the list"
