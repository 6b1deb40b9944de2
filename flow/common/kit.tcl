# ASAP7 views for both levels; CORNER picks the Liberty corner, SS by default, TT or FF

set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}] {
    read_lef $lef
}

# timing views; CORNERS names several corners for one session, which repairs them together
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $corner]}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach scene $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $scene] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty {*}$options [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${scene}_nldm_2*]] 0]
        }
    }
    # The memories have one typical view, which stands for every corner under a 10% derate.
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
        read_liberty {*}$options $platform/lib/NLDM/$macro.lib
    }
    foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}] {
        read_liberty {*}$options $lib
    }
}
