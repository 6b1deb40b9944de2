# Output registers at their pins
# The register behind each lvl_ready and rate port, with the inverters and buffers between it and the
# pin, stands in the rows just north of that pin and is held there while the timing-driven placement
# runs. Left free, the placer puts these registers beside the logic that feeds them, up to 290 um north
# of the pins, and the port wire then takes most of the 380 ps output budget.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]

set port_cells {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(lvl_ready|rate_valid|rate_data)} $name]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]

    # from the pin back to the register
    set net [$bterm getNet]
    set chain {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            error "port $name has no driving cell"
        }
        set master [[$driver getMaster] getName]
        lappend chain $driver
        if {[regexp {^(DFF|SDF)} $master]} break
        if {![regexp {^(BUF|INV)} $master]} {
            error "port $name is driven through $master, not by a register"
        }
        set net [[$driver findITerm A] getNet]
    }
    if {![regexp {^(DFF|SDF)} $master]} {
        error "port $name has no register within 8 cells"
    }

    # register in the third row, the cells toward the pin below it
    set row 2
    foreach inst [lreverse $chain] {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$pin_x - $width / 2}] [expr {$row * $row_height}]
        $inst setPlacementStatus FIRM
        lappend port_cells $inst
        set row [expr {max(1, $row - 1)}]
    }
}
puts "port registers: [llength $port_cells] cells held at the lvl_ready and rate pins"
