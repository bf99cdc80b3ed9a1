# Reports of the top: partition clocks, the scan enable's tree and the
# channel nets

# Returns the timer's pin of a database pin.
proc pin_of {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Returns {early late} of a rising clock edge at a pin in one scene.
proc clock_edge_at {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk edge reaches $pin in $scene"
    }
    return [list $early $late]
}

# Returns {min max} of a partition's clock insertion delay at a clock slew,
# read from the clock tree path arcs of its timing view.
proc partition_insertion {lib slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {pin\("clk"\) \{(.*?)\n    \}} $text -> pin]} {
        error "$lib has no clk pin"
    }
    set found {}
    foreach kind {min max} {
        set arc [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
        if {![regexp $arc $pin -> template values]} {
            error "$lib has no ${kind}_clock_tree_path on clk"
        }
        set table [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*?index_1\("([^"]*)"\)}]
        regexp $table $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set at [expr {[llength $index] - 2}]
        for {set i 0} {$i < [llength $index] - 1} {incr i} {
            if {$slew <= [lindex $index $i+1]} {
                set at $i
                break
            }
        }
        set x0 [lindex $index $at]
        set x1 [lindex $index $at+1]
        set y0 [lindex $values $at]
        set y1 [lindex $values $at+1]
        lappend found [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return $found
}

# For each corner: the mean latency of the top's registers, that of the
# partitions' registers (clock pin plus the view's insertion delay, each
# midway between early and late) and of the AXI slave's registers.
# Returns {pin insertion registers} of a partition in one corner: the clock
# edge at its pin and the view's insertion delay, each midway between early
# and late, and their sum.
proc partition_clock {name corner} {
    set lib [lsearch -inline -glob $::env([string toupper $corner]_LIBS) *htf_sector_*.lib]
    set pin [get_pins $name/clk]
    lassign [clock_edge_at $pin $corner] early late
    set at_pin [expr {($early + $late) / 2}]
    lassign [partition_insertion $lib [get_property $pin slew_max_rise]] least most
    set inside [expr {($least + $most) / 2}]
    return [list $at_pin $inside [expr {$at_pin + $inside}]]
}

proc report_partition_clocks {file_name} {
    set file [open $file_name w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set core [mean_clock_arrival clk $corner]
        puts $file [format "corner %s: clk registers %.1f ps, axi_clk registers %.1f ps" \
            $corner $core [mean_clock_arrival axi_clk $corner]]
        puts $file [format "  %-10s %8s %10s %10s %8s" partition pin insertion registers offset]
        foreach name $::partitions {
            lassign [partition_clock $name $corner] at_pin inside registers
            puts $file [format "  %-10s %8.1f %10.1f %10.1f %+8.1f" $name $at_pin $inside $registers \
                [expr {$registers - $core}]]
        }
    }
    close $file
    puts [read [set file [open $file_name]]][close $file]
}

# The scan enable's network from its port: buffers, depth, the largest
# fanout and the worst slew on its nets, and the pins that it reaches.
proc report_scan_enable {file_name} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set buffers 0
    set depth 0
    set sinks 0
    set fanout 0
    set slew 0.0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                incr loads
                set slew [expr {max($slew, [get_property [pin_of $iterm] slew_max_rise])}]
                set inst [$iterm getInst]
                if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    incr buffers
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    incr sinks
                }
            }
            set fanout [expr {max($fanout, $loads)}]
        }
        if {[llength $next]} {
            incr depth
        }
        set nets $next
    }
    set file [open $file_name w]
    puts $file [format "scan_en: %d buffers, %d levels, %d pins reached, largest fanout %d, worst slew %.1f ps" \
        $buffers $depth $sinks $fanout $slew]
    close $file
    puts [read [set file [open $file_name]]][close $file]
}

# Each channel net: the worst slew at its loads, then the layers and
# lengths that it keeps to or misses.
proc report_channel_nets {file_name} {
    set file [open $file_name w]
    puts $file [format "%-24s %8s %s" net slew_ps load]
    set worst 0.0
    set nets [channel_nets]
    foreach net $nets {
        set slew 0.0
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [pin_of $iterm]
                set value [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                if {$value > $slew} {
                    set slew $value
                    set load [get_full_name $pin]
                }
            }
        }
        set worst [expr {max($worst, $slew)}]
        puts $file [format "%-24s %8.1f %s" [$net getName] $slew $load]
    }
    puts $file [format "worst slew %.1f ps on %d channel nets\n" $worst [llength $nets]]
    close $file
    report_net_routing >> $file_name
    puts "channel nets: worst slew [format %.1f $worst] ps"
}
