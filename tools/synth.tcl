# Synthesis of one level at the slow corner, driven by the SYNTH_* variables of tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries
# DFFHQx4 has no scan twin, and the kit's scan flops have no reset pin, so synthesis keeps to DFFHQN.
set dont_use {DFFHQx4* DFFASR* DFFL* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
if {[info exists ::env(SYNTH_DONT_USE)]} {
    set dont_use $::env(SYNTH_DONT_USE)
}
read_liberty -dont_use $dont_use {*}$::env(SYNTH_LIBS)

# design
set read_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

# registers stay as written, for the equivalence check and for scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results
report_cell_usage -flat
report_checks -path_count 20 -format end
report_checks -path_count 3
