# Layout picture from a DEF, for the run records

set platform $::env(FLOW_HOME)/platforms/asap7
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
read_def $::env(PICTURE_DEF)

# cells and memories under the M6 straps and bands, or the layers that PICTURE_HIDDEN names
set hidden {}
set layers {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5}
if {[info exists ::env(PICTURE_HIDDEN)]} {
    set layers $::env(PICTURE_HIDDEN)
}
foreach layer $layers {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE_PNG)
