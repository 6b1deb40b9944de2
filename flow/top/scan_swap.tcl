# Scan flops for the top's own registers: DFFHQNxN becomes SDFHxN of the same threshold, its SE on scan_en.
# Synchroniser stages stay plain and off the chains, and the reset synchronisers keep their flops with clear.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded {*.metastable* *_sync.q* *_reset_sync.*}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    set name [$inst getName]
    set plain 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set plain 1
        }
    }
    if {$plain} {
        lappend kept $name
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        error "flop $name is a $master, which has no scan twin"
    }

    # The scan flop has two pins more, so it replaces the plain one under the same name.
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
puts "scan swap: $swapped flops swapped, [llength $kept] kept plain"
foreach name [lsort $kept] {
    puts "  plain $name"
}
