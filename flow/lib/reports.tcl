# Stage reports: size, utilization, slack and the worst paths

namespace eval flow {}

proc flow::report_placed {prefix} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set counts [dict create cells 0 taps 0 macros 0 fill 0]
    set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
            set kind taps
        } elseif {[$master getType] eq "CORE_SPACER"} {
            set kind fill
        } else {
            set kind cells
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used [expr {[tcl::mathop::+ {*}[dict values $areas]] - [dict get $areas fill]}]
    set summary [open $prefix.summary.txt w]
    dict for {kind count} $counts {
        puts $summary [format "%-12s %8d %10.1f um2" $kind $count [dict get $areas $kind]]
    }
    puts $summary [format "%-12s %8s %10.1f um2 (%.2f x %.2f um)" core "" $core_area \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    puts $summary [format "%-12s %8s %10.1f %%" utilization "" [expr {100 * $used / $core_area}]]
    puts $summary [format "%-12s %8s %10.1f ps" setup_wns "" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "%-12s %8s %10.1f ps" setup_tns "" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    close $summary
    puts [read [set file [open $prefix.summary.txt]]][close $file]

    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 1 > $prefix.paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
    flow::report_path_table $prefix.worst.tsv 200
}

# One line for each of the worst endpoints: slack, logic levels, start and end.
proc flow::report_path_table {file count} {
    set table [open $file w]
    puts $table "slack_ps\tlevels\tstartpoint\tendpoint"
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path_end startpoint]
        set levels 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [get_property $pin is_port] == 0} {
                incr levels
            }
        }
        puts $table [format "%.1f\t%d\t%s\t%s" [get_property $path_end slack] [expr {$levels - 1}] \
            [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
    }
    close $table
}

# After the clock tree: the placed figures, hold, and the tree's skew and
# latency. With several corners, each line gives the worst over all.
proc flow::report_built {prefix} {
    flow::report_placed $prefix
    set summary [open $prefix.summary.txt a]
    puts $summary [format "%-12s %8s %10.1f ps" hold_wns "" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $summary [format "%-12s %8s %10.1f ps" hold_tns "" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

    # mean register latency of each clock, by the constraints' own helper
    if {[info commands mean_clock_arrival] ne ""} {
        foreach clock [all_clocks] {
            foreach scene [sta::scenes] {
                set label "[get_name $clock]@[$scene name]"
                if {![catch {mean_clock_arrival [get_name $clock] [$scene name]} latency]} {
                    puts $summary [format "%-12s %8s %10.1f ps" $label "" $latency]
                }
            }
        }
    }
    close $summary
    puts [read [set file [open $prefix.summary.txt]]][close $file]

    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 1 > $prefix.hold.rpt
    close [open $prefix.clocks.rpt w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set file [open $prefix.clocks.rpt a]
        puts $file "corner $name"
        close $file
        report_clock_latency -scenes $name -digits 1 >> $prefix.clocks.rpt
        report_clock_skew -scenes $name -digits 1 >> $prefix.clocks.rpt
        report_clock_skew -scenes $name -hold -digits 1 >> $prefix.clocks.rpt
    }
}
