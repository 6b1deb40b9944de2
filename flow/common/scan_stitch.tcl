# Scan stitching by location. The scan flops are ordered in a serpentine over horizontal stripes and cut
# into $scan_chains chains of nearly equal length. SDFH stores the inverse of SI and has only QN, so each
# flop inverts: a chain of odd length ends in an inverter, so that scan_out shows scan_in after as many
# shifts as the chain is long.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {round(5.4 * $dbu)}]

proc bit_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# scan flops in serpentine order
set places {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {$y / $stripe}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend places [list $row $key [$inst getName] $inst]
    }
}
set places [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $places]]]
set count [llength $places]
if {$count < $scan_chains} {
    error "only $count scan flops for $scan_chains chains"
}

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set previous [bit_net $block "scan_in\[$chain\]"]
    set length [expr {$last - $first + 1}]
    puts $report "chain $chain length $length"
    foreach place [lrange $places $first $last] {
        set inst [lindex $place 3]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
        puts $report "  [$inst getName]"
    }
    set first [expr {$last + 1}]

    # scan_out leaves its tie cell for the chain
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie [$bterm getNet]
    if {$tie ne "NULL"} {
        $bterm disconnect
        if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
            set driver [lindex [$tie getITerms] 0]
            set tie_cell [$driver getInst]
            odb::dbNet_destroy $tie
            odb::dbInst_destroy $tie_cell
        }
    }
    if {$length % 2} {
        set out [odb::dbNet_create $block "scan_out_chain$chain"]
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "scan_out_inverter$chain"]
        [$inverter findITerm A] connect $previous
        [$inverter findITerm Y] connect $out
        $bterm connect $out
    } else {
        $bterm connect $previous
    }
    puts "scan chain $chain: $length flops"
}
close $report
global_connect
