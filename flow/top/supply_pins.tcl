# Supply pins on M9 alone. The grid also leaves pin shapes where M6 and M8 straps meet the die edge.

foreach net {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
        set boxes [$bpin getBoxes]
        set kept [lmap box $boxes { if {[[$box getTechLayer] getName] eq "M9"} { set box } else continue }]
        if {![llength $kept]} {
            odb::dbBPin_destroy $bpin
            continue
        }
        foreach box $boxes {
            if {$box ni $kept} {
                odb::dbBox_destroy $box
            }
        }
    }
    if {![llength [[[ord::get_db_block] findBTerm $net] getBPins]]} {
        error "$net has no pin left on M9"
    }
}
