# rate_est supply grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Slice straps: the offsets that the M7 over the slices and the M8 take from them
set slice_master [[ord::get_db] findMaster rate_slice]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_middle [expr {[$slice_master getWidth] / 2.0 / $dbu}]
foreach net {VDD VSS} {
    set centres {}
    foreach mpin [[$slice_master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    set lowest_strap($net) [tcl::mathfunc::min {*}$centres]
}
# Offsets count from the slice's edges, ground first: half a strap and its spacing either side of
# the middle, and of the lowest pair of M6 straps.
set m7_offset [expr {fmod($slice_middle + 0.432, 1.728)}]
set m8_offset [expr {($lowest_strap(VDD) + $lowest_strap(VSS)) / 2.0 - 1.3}]

# spine cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M6 straps stop at the band obstructions, so the rows inside a band reach
# the grid over the M5 straps, which join M6 above and below the band.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
# M8 runs across the whole die on the slices' 5.4 um strap pitch, one pair of nets beside each pair of
# the slices' M6 straps. The channel keeps the north slices on the same pitch, so one set of M8 straps
# serves both rows of slices and the spine, and joins their grids.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset [expr {fmod($m8_offset, 5.4) + 5.4}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 pack their cuts
# closer than the kit's cut spacing allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their pins are the M6 straps. Sign-off draws each slice's current at the middle of
# every strap, so over the slices M7 straps run in pairs 1.728 um apart, one pair on the slice's
# middle, and land on every strap and on the M8 straps above. The halo keeps the spine's M6 straps
# a spacing clear of the slices' M6, which they would otherwise end 54 nm from.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {rate_slice} -halo 0.2 -starts_with GROUND
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.32 -pitch 1.728 -offset $m7_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# table store: its M4 rails run east-west, so M5 straps cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_.*} -halo 0.5
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

source $::env(FLOW_DIR)/top/supply_pins.tcl
