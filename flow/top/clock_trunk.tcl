# Trunk of clk: from its pin at the south end of the spine up to the point that the four slice clk pins
# surround, then four equal branches, one to each pin. The spine's registers and the clock gate hang on a
# net of their own at that point, for the tree builder. The memories' clock pins wait off the clock.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# Clock cells are LVT, as in the slice's tree, so that both levels speed up alike from SS to FF.
set trunk_master BUFx12f_ASAP7_75t_L
set trunk_step 62.0

proc centre_of {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer of the clock structure, centred on x y and kept out of repair
proc clock_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set left [expr {round($x * $dbu - [$cell getWidth] / 2.0)}]
    set bottom [expr {round($y * $dbu - [$cell getHeight] / 2.0)}]
    $inst setLocation [expr {$left - $left % 54}] [expr {$bottom - $bottom % 270}]
    $inst setPlacementStatus PLACED
    return $inst
}

# slices and their clk pins, which lie symmetric about the centre
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rate_slice"} {
        lappend slice_pins [$inst findITerm clk]
    }
}
if {[llength $slice_pins] != 4} {
    error "expected 4 slice clk pins, found [llength $slice_pins]"
}
set xs [lmap pin $slice_pins { lindex [centre_of [$pin getBBox]] 0 }]
set ys [lmap pin $slice_pins { lindex [centre_of [$pin getBBox]] 1 }]
set centre_x [expr {([tcl::mathop::+ {*}$xs]) / 4.0}]
set centre_y [expr {([tcl::mathop::+ {*}$ys]) / 4.0}]
set reach_x [expr {abs([lindex $xs 0] - $centre_x)}]
set reach_y [expr {abs([lindex $ys 0] - $centre_y)}]
foreach x $xs y $ys {
    if {abs(abs($x - $centre_x) - $reach_x) > 0.01 || abs(abs($y - $centre_y) - $reach_y) > 0.01} {
        error "slice clk pins are not symmetric about ($centre_x, $centre_y)"
    }
}
puts [format "clock centre %.3f %.3f, branch reach %.3f by %.3f" $centre_x $centre_y $reach_x $reach_y]

# Every sink leaves the port's net. Memories wait off the clock until the tree stands, because the
# tree builder would give them a tree of their own, well ahead of the registers.
set memory_pins {}
set spine_pins {}
foreach pin [$clock_net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$master getName] eq "rate_slice"} {
        $pin disconnect
    } elseif {[$master isBlock]} {
        lappend memory_pins $pin
        $pin disconnect
    } else {
        lappend spine_pins $pin
        $pin disconnect
    }
}

# trunk, from the port up the middle of the spine; the port's own driver takes the first stretch
lassign [centre_of [$clock_port getBBox]] port_x port_y
set stages [expr {int(ceil(($centre_y - $port_y) / $trunk_step))}]
set input $clock_net
set trunk_cells {}
for {set stage 1} {$stage < $stages} {incr stage} {
    set output [new_net clk_trunk_$stage]
    set y [expr {$port_y + ($centre_y - $port_y) * $stage / $stages}]
    lappend trunk_cells [clock_buffer u_clk_trunk_$stage $trunk_master $centre_x $y $input $output]
    set input $output
}
set centre_net [new_net clk_centre]
lappend trunk_cells [clock_buffer u_clk_centre $trunk_master $centre_x $centre_y $input $centre_net]

# Branches: a head at the centre, a relay halfway and a driver beside the pin, at the same offsets in
# each. The relay and driver stand against the spine's rows on the pin's side.
set width [expr {[[$db findMaster $trunk_master] getWidth] / double($dbu)}]
set rows_left 1e9
set rows_right 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $centre_y * $dbu && [$box yMax] > $centre_y * $dbu} {
        set rows_left [expr {min($rows_left, [$box xMin] / double($dbu))}]
        set rows_right [expr {max($rows_right, [$box xMax] / double($dbu))}]
    }
}
set across [expr {min($centre_x - $rows_left, $rows_right - $centre_x) - $width / 2.0 - 0.3}]
foreach pin $slice_pins x $xs y $ys {
    set slice [[$pin getInst] getName]
    set side_x [expr {$x < $centre_x ? -1 : 1}]
    set side_y [expr {$y < $centre_y ? -1 : 1}]
    set head [new_net clk_${slice}_head]
    set relay [new_net clk_${slice}_relay]
    set driver [new_net clk_${slice}]
    lappend trunk_cells [clock_buffer u_clk_${slice}_head $trunk_master \
        [expr {$centre_x + $side_x * 1.5}] [expr {$centre_y + $side_y * 0.6}] $centre_net $head]
    lappend trunk_cells [clock_buffer u_clk_${slice}_relay $trunk_master \
        [expr {$centre_x + $side_x * $across}] [expr {$centre_y + $side_y * $reach_y / 2.0}] $head $relay]
    lappend trunk_cells [clock_buffer u_clk_${slice}_driver $trunk_master \
        [expr {$centre_x + $side_x * $across}] $y $relay $driver]
    $pin connect $driver
}

# The RTL's clock gates are the kit's RVT cell. They take their LVT twin, like the rest of the clock.
foreach inst [$block getInsts] {
    if {[regexp {^(ICG\w+_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
        $inst swapMaster [$db findMaster ${stem}L]
    }
}

# Roots of the spine's tree and of the expansion gate, at the centre. Each gets delay cells later, so that
# its registers meet the slices'.
set spine_net [new_net clk_spine]
set spine_root [clock_buffer u_clk_spine $trunk_master $centre_x [expr {$centre_y - 0.6}] $centre_net $spine_net]
set gate_net [new_net clk_gate]
set gate_root [clock_buffer u_clk_gate BUFx4_ASAP7_75t_L $centre_x [expr {$centre_y + 0.6}] $centre_net $gate_net]
foreach pin $spine_pins {
    if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
        $pin connect $gate_net
    } else {
        $pin connect $spine_net
    }
}
puts "clock trunk: $stages stages to the centre, [llength $slice_pins] branches of 3, [llength $spine_pins] spine sinks, [llength $memory_pins] memories waiting"
