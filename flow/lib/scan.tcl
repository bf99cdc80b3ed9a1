# Scan: swap flops for scan flops, and stitch chains by location

namespace eval flow {}

# The kit's DFFHQNxN and SDFHxN share CLK, D and QN (both store the
# complement), so the swap keeps every net. odb cannot swap masters with
# other pins, so each flop is rebuilt under its own name.
proc flow::swap_scan_flops {enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set kind [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $kind -> size flavour]} {
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] ${name}.scan]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    puts "swapped $swapped flops for scan flops"
    return $swapped
}

# Chain i takes the i-th quarter of the scan flops counted from the south,
# runs west through the north half of its band and back east through the
# south half, from scan_in[i] to scan_out[i] on the east edge. SDFH has
# only QN, so each stage inverts the shifted data.
proc flow::stitch_scan_chains {count input output} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set previous [[$block findBTerm "$input\[$chain\]"] getNet]
        foreach flop [concat $west $east] {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        flow::drive_output "$output\[$chain\]" $previous
        puts "chain $chain: [llength $band] flops"
    }
}

# Moves an output port off its tie cell onto a net, and removes the tie.
proc flow::drive_output {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            if {[llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
    }
    $bterm connect $net
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
    }
}
