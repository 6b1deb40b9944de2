# Start of a stage from the clock tree on: SS and FF together, the slice by its budget views

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

define_corners ss ff
foreach corner {ss ff} {
    set kit_corner [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*]] 0]
        }
    }
    # one typical view for the memories, under the SDC's wider derate
    foreach macro {fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    read_liberty -corner $corner $::env(SLICE_VIEWS)/budget/rate_slice_$corner.lib
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}
