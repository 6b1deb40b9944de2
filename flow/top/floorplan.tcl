# rate_est floorplan

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_verilog $::env(NETLIST)
link_design rate_est
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the slice's abstract
set slice_master [[ord::get_db] findMaster rate_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# The channel is the least gap that puts the die on whole rows, the north slices' pins on M4 tracks and
# their supply straps on the south slices' strap pitch. The last lets the spine's M8 straps run on in line
# with the straps over both rows of slices, which is how the two grids join.
set height_nm [expr {round($slice_height * 1000)}]
set channel_nm [expr {round($channel_least * 1000)}]
while {(2 * $height_nm + $channel_nm) % $row_nm || ($height_nm + $channel_nm) % $m4_pitch_nm
        || ($height_nm + $channel_nm) % $slice_strap_pitch_nm} {
    incr channel_nm
}
set channel [expr {$channel_nm / 1000.0}]
if {$channel > $channel_most} {
    error "channel of $channel um, over $channel_most"
}
set north_row [expr {$slice_height + $channel}]
set die_width [expr {2 * $slice_width + $spine_width}]
set die_height [expr {$north_row + $slice_height}]
set spine_left $slice_width
set spine_right [expr {$slice_width + $spine_width}]
puts [format "outline: slice %.3f x %.3f, spine %.3f, channel %.3f, die %.3f x %.3f" \
    $slice_width $slice_height $spine_width $channel $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

source $::env(FLOW_DIR)/top/macros.tcl

# M6 bands for the core's reconstruction bus, across the whole die in both slice rows
set m6 [[ord::get_db_tech] findLayer M6]
foreach row_bottom [list 0.0 $north_row] {
    for {set band 0} {$band < $band_count} {incr band} {
        set middle [expr {$row_bottom + (2 * $band + 1) * $slice_height / (2.0 * $band_count)}]
        set half [expr {$slice_height / (6.0 * $band_count)}]
        odb::dbObstruction_create $block $m6 0 [expr {round(($middle - $half) * $dbu)}] \
            [expr {round($die_width * $dbu)}] [expr {round(($middle + $half) * $dbu)}]
    }
}

# Channel between the slice rows, beside the spine
foreach {left right} [list 0 $spine_left $spine_right $die_width] {
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($slice_height * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($north_row * $dbu)}]
}

set_routing_layers -signal M2-M7 -clock M2-M7

# Rows keep the halo from every macro, and half the channel above and below, so that none is left in it.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y [expr {max($macro_halo, $channel / 2.0)}]

source $::env(FLOW_DIR)/top/pdn.tcl

source $::env(FLOW_DIR)/top/scan_swap.tcl

report_design_area
save_stage 2_floorplan
