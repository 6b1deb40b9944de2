# Scan flops in place of plain ones: DFFHQNxN becomes SDFHxN of the same threshold, its SE on scan_en.
# SCAN_EXCLUDE lists instance patterns that stay plain, such as synchroniser stages.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
        continue
    }
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }
    # The scan flop has two pins more, so it replaces the plain one under the same name.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept plain"

foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]} {
        error "flop [$inst getName] is a [[$inst getMaster] getName], which has no scan twin"
    }
}
