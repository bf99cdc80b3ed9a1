# Scan chains of the top, stitched by location after global placement

# The partitions' scan inputs are tied low in the RTL. They are freed before
# the ties get cells of their own, and join the chains once these are known.
proc free_partition_scan_inputs {partitions} {
    set block [ord::get_db_block]
    foreach name $partitions {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[string match {scan_in\[*\]} [[$iterm getMTerm] getName]]} {
                $iterm disconnect
            }
        }
    }
}

# Returns the net on a pin or port, made if the pin has none.
proc net_of {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Chain i runs from scan_in[i] through the top's scan flops in the band of
# sector i, then through the sector's four chains in turn, to scan_out[i].
# A band reaches to the middle of the channels beside its sector, and the
# outer bands to the die's edges. Within a band the flops on axi_clk come
# first, so that a chain changes clock once. The flops of each clock run
# south along the east column and back north along the west one.
proc stitch_top_chains {partitions} {
    set block [ord::get_db_block]
    set count [llength $partitions]
    set boxes [lmap name $partitions {[$block findInst $name] getBBox}]
    set middle [expr {([[lindex $boxes 0] xMin] + [[lindex $boxes 0] xMax]) / 2}]

    set bands {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set box [lindex $boxes $chain]
        set low [expr {$chain == $count - 1 ? -inf : ([$box yMin] + [[lindex $boxes $chain+1] yMax]) / 2.0}]
        set high [expr {$chain == 0 ? inf : ([$box yMax] + [[lindex $boxes $chain-1] yMin]) / 2.0}]
        lappend bands [list $low $high]
    }

    set members [lrepeat $count {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set ports [lmap bterm [[[$inst findITerm CLK] getNet] getBTerms] {$bterm getName}]
        set rank [expr {"axi_clk" in $ports ? 0 : 1}]
        set side [expr {$x > $middle ? 0 : 1}]
        set key [expr {$side ? $y : -$y}]
        for {set chain 0} {$chain < $count} {incr chain} {
            lassign [lindex $bands $chain] low high
            if {$y >= $low && $y < $high} {
                lset members $chain [concat [lindex $members $chain] [list [list $inst $rank $side $key]]]
                break
            }
        }
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        set flops [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 [lindex $members $chain]]]]
        set previous [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
        foreach flop $flops {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        }
        set partition [$block findInst [lindex $partitions $chain]]
        for {set inner 0} {$inner < 4} {incr inner} {
            [$partition findITerm "scan_in\[$inner\]"] connect $previous
            set previous [net_of [$partition findITerm "scan_out\[$inner\]"] "[$partition getName]_scan_out\[$inner\]"]
        }
        flow::drive_output "scan_out\[$chain\]" $previous
        puts "chain $chain: [llength $flops] flops and the four chains of [$partition getName]"
    }
}
