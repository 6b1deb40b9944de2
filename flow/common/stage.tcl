# Common start of a layout stage: kit, thread count and the saved design of the stage before

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count $::env(THREADS)

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}
