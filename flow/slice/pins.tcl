# Pins on the east edge, on M4. From the south: lane 0, lane 2, the low half of the table bus, the
# controls with clk at the middle, the high half of the table bus, lane 3 and lane 1.

proc bus {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc lane_pins {lane} {
    set low [expr {32 * $lane}]
    concat [list "lvl_valid\[$lane\]" "lvl_ready\[$lane\]" "tbl_we\[$lane\]"] \
        [bus lvl_data $low [expr {$low + 31}]] [list "blk_valid\[$lane\]"] [bus blk_data $low [expr {$low + 31}]]
}

set south [concat [lane_pins 0] [lane_pins 2] [bus tbl_data 0 63] [bus tbl_addr 0 3] \
    [list rst_n lane_hold scan_en] [bus scan_in 0 7]]
set north [concat [list idle] [bus scan_out 0 7] [bus tbl_addr 4 7] [bus tbl_data 64 127] [lane_pins 3] [lane_pins 1]]

set x_pin [expr {$die_width - 0.096}]
set y_middle [expr {0.012 + 0.048 * round(($die_height / 2.0 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M4 -location [list $x_pin $y_middle] -pin_size {0.192 0.024}
set step 1
foreach port [lreverse $south] {
    place_pin -pin_name $port -layer M4 -location [list $x_pin [expr {$y_middle - $step * $pin_pitch}]] -pin_size {0.192 0.024}
    incr step
}
set step 1
foreach port $north {
    place_pin -pin_name $port -layer M4 -location [list $x_pin [expr {$y_middle + $step * $pin_pitch}]] -pin_size {0.192 0.024}
    incr step
}

# every port placed
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the edge"
    }
}
