# rate_est clock tree and repair

source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(BUILD_DIR)/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# The platform takes clock wires at 51 ohm/um, and they will run on M5 and above, at 19.
set_wire_rc -clock -layer M5

# trunk and branches
source $::env(FLOW_DIR)/top/clock_trunk.tcl
global_connect
detailed_placement
set clock_structure [concat $trunk_cells $spine_root $gate_root]
foreach inst $clock_structure {
    $inst setPlacementStatus FIRM
}

# trees of the spine, of the expansion gate and of pclk
set gated_net [[[$block findInst u_table_unit.u_expand_gate.u_icg] findITerm GCLK] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
clock_tree_synthesis -clk_nets [list [$spine_net getName] [$gated_net getName] [$pclk_net getName]] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L {*}[clock_tree_bound 20] -apply_ndr none

proc settle {} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# The nets of a tree, from its root down
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend nets {*}[tree_nets [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $nets
}

set memory_buffers {}

# Memories go on the register tree. Each gets a leaf buffer of its own beside its clock pin, fed from the
# net above the leaf with a register nearest that pin, so that it is clocked with the registers.
foreach pin $memory_pins {
    lassign [centre_of [$pin getBBox]] x y
    set best ""
    foreach net [tree_nets $spine_net] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            lassign [centre_of [$iterm getBBox]] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    set memory [[$pin getInst] getName]
    set net [new_net clk_[string map {. _} $memory]]
    $pin connect $net
    set buffer [clock_buffer u_clk_[string map {. _} $memory] [[$leaf getMaster] getName] \
        [expr {$x - 2.5}] $y [[$leaf findITerm A] getNet] $net]
    lappend clock_structure $buffer
    lappend memory_buffers $buffer
    puts [format "memory %s beside the leaf [$leaf getName], whose nearest register is %.1f um away" $memory $best_distance]
}
settle

# A memory's buffer stands far from the tree's own cells, and its wire may make it late. It then moves up
# the tree, to the level whose arrival meets the registers' best at SS and FF.
proc memory_miss {buffer} {
    set summary [report_clock_structure]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin [get_pins [[$iterm getInst] getName]/clk]
        }
    }
    set worst 0.0
    foreach corner {ss ff} {
        set miss [expr {[tcl::mathop::+ {*}[clock_arrival $pin $corner]] / 2.0
            - [lindex [dict get $summary $corner spine] 1]}]
        if {abs($miss) > abs($worst)} { set worst $miss }
    }
    return $worst
}
foreach buffer $memory_buffers {
    set best_net [[$buffer findITerm A] getNet]
    set best_miss [memory_miss $buffer]
    set net $best_net
    for {set level 0} {$level < 3} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [string match u_clk_* [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set miss [memory_miss $buffer]
        if {abs($miss) < abs($best_miss)} {
            set best_net $net
            set best_miss $miss
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best_net
    puts [format "memory clock [$buffer getName] from [$best_net getName], %.1f ps from the registers' mean" $best_miss]
}
estimate_parasitics -placement

# The spine's registers and the gate's wait for the slices' registers. Delay cells between the centre and
# each root make up the difference to the slice pins' arrival plus the slice's insertion. The last cell's
# size is chosen for the least miss at SS and FF together.
proc miss {summary group} {
    set worst 0.0
    foreach corner {ss ff} {
        set miss [expr {[lindex [dict get $summary $corner $group] 1] - [lindex [dict get $summary $corner slices] 1]}]
        if {abs($miss) > abs($worst)} { set worst $miss }
    }
    return $worst
}

# Sizes the last delay cell for the least miss, and returns that miss
proc size_last {cell group} {
    set best_master [[$cell getMaster] getName]
    set best_miss [miss [report_clock_structure] $group]
    foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
            BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
            BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
        $cell swapMaster [[ord::get_db] findMaster $master]
        settle
        set miss [miss [report_clock_structure] $group]
        if {abs($miss) < abs($best_miss)} {
            set best_master $master
            set best_miss $miss
        }
    }
    $cell swapMaster [[ord::get_db] findMaster $best_master]
    settle
    return $best_miss
}

proc align_root {root group name} {
    global centre_x centre_y
    set summary [report_clock_structure]
    set cells {}
    set before 0.0
    for {set step 0} {$step < 30} {incr step} {
        set miss [miss $summary $group]
        puts [format "clock %s misses the slices by %.1f ps" $group $miss]
        if {$miss > 0} break
        set before $miss
        set net [new_net ${name}_delay_$step]
        set input [[$root findITerm A] getNet]
        [$root findITerm A] disconnect
        [$root findITerm A] connect $net
        set cell [clock_buffer u_${name}_delay_$step BUFx4_ASAP7_75t_L $centre_x \
            [expr {$centre_y - 1.2 - 0.27 * $step}] $input $net]
        lappend cells $cell
        settle
        set summary [report_clock_structure]
    }
    if {![llength $cells]} {
        return {}
    }
    set best_miss [size_last [lindex $cells end] $group]

    # One cell may step too far: then it goes again, and the one before it is sized instead.
    if {abs($before) < abs($best_miss)} {
        set last [lindex $cells end]
        set input [[$last findITerm A] getNet]
        set output [[$last findITerm Y] getNet]
        [$root findITerm A] disconnect
        [$root findITerm A] connect $input
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        set cells [lrange $cells 0 end-1]
        settle
        set best_miss [miss [report_clock_structure] $group]
        if {[llength $cells]} {
            set best_miss [size_last [lindex $cells end] $group]
        }
    }
    puts [format "clock %s: %d delay cells, missing the slices by %.1f ps" $group [llength $cells] $best_miss]
    return $cells
}

set delay_cells [concat [align_root $spine_root spine clk_spine] [align_root $gate_root gated clk_gate]]

# The whole clock network stays as built, so that no repair skews it.
foreach inst [concat $clock_structure $gate_root $delay_cells] {
    $inst setPlacementStatus FIRM
}
foreach net [concat [tree_nets $clock_net] [tree_nets $gated_net] [tree_nets $pclk_net] [list $gate_net]] {
    set_dont_touch [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [[$iterm getInst] getName]
        }
    }
}
save_stage 4_1_cts

# Port budgets follow the tree from here.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_structure

# repair at SS and FF; hold cells may be the kit's delay cells
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set before_hold [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin_cts
detailed_placement
global_connect
source $::env(FLOW_DIR)/top/hold_classes.tcl
report_hold_buffers $before_hold $::env(BUILD_DIR)/4_cts_hold.txt

# reports
estimate_parasitics -placement
report_clock_structure
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $::env(BUILD_DIR)/4_cts_endpoints.rpt
report_checks -path_delay min -group_path_count 200 -format end -digits 1 > $::env(BUILD_DIR)/4_cts_hold_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/4_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_verilog $::env(BUILD_DIR)/4_cts.v
save_stage 4_cts
