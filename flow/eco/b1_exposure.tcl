# Exposure of a routed level to the B1 guard band: hold at the fast corner,
# transitions at the slow corner, and the ECO that each would need

foreach library [glob flow/lib/*.tcl] {
    source $library
}
set block_name $::env(BLOCK)
set mode $::env(B1_MODE)
set corner $::env(B1_CORNER)
set out $::env(B1_OUT)
file mkdir $out

# One corner for each session, as the sign-off times them: the SDC's port
# delays count from the register nearest the mean arrival of that corner.
flow::load_stage 6_finish [list $corner]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# The SDC's port delays count from a register's clock arrival, which needs
# the parasitics first. The timer then keeps each net's reduced model from
# before the SDC's loads, so the parasitics are read once more after it, as
# the sign-off does.
if {[info exists ::env(B1_SPEF)] && $::env(B1_SPEF) ne ""} {
    set spef $::env(B1_SPEF)
    set parasitics [file tail $spef]
} else {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics
    set spef [file join $out $corner.spef]
    write_spef $spef
    set parasitics rcx_patterns.rules
}
read_spef $spef

# The mode's own SDC, whose case analysis on scan_en stays, where the
# flow's setup would free it.
flow::read_constraints constraints/$block_name.$mode.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# B1 guard band
set b1_hold_uncertainty 10
set a0_hold_uncertainty 5
set b1_max_transition 90
set a0_max_transition 120
set_clock_uncertainty -hold $b1_hold_uncertainty [all_clocks]
set_max_transition $b1_max_transition [current_design]

read_spef $spef
report_parasitic_annotation -report_unannotated > [file join $out annotation_$corner.rpt]

proc write_lines {file_name lines} {
    set file [open $file_name w]
    puts $file [join $lines \n]
    close $file
}

proc read_rows {file_name} {
    set file [open $file_name]
    set rows [lrange [split [string trimright [read $file] \n] \n] 1 end]
    close $file
    return [lmap row $rows {split $row \t}]
}

proc figure {label value {unit ""}} {
    return [string trimright [format "%-26s %14s %s" $label $value $unit]]
}

proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return [get_full_name $pin]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_full_name $driver]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        return [get_full_name $port]
    }
    return [get_full_name $net]
}

proc endpoint_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        return macro
    }
    return cell
}

# hold at the fast corner
# Every hold slack moves by exactly the change of uncertainty, so the A0
# figures come from the same paths. Endpoints within the B1 uncertainty
# of failing are listed too, and the worst slack of each kind of endpoint
# is taken from those within 50 ps.
if {$corner eq "fast"} {
    set step [expr {$b1_hold_uncertainty - $a0_hold_uncertainty}]
    set rows {}
    set failing 0
    set failing_a0 0
    set total 0.0
    set drivers {}
    set kinds {}
    set worst_of_kind {}
    foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
                     -slack_max 50 -sort_by_slack] {
        set slack [get_property $end slack]
        set pin [get_property $end endpoint]
        set kind [endpoint_kind $pin]
        if {![dict exists $worst_of_kind $kind]} {
            dict set worst_of_kind $kind [format %.1f $slack]
        }
        if {$slack >= $b1_hold_uncertainty} {
            continue
        }
        set driver [driver_of $pin]
        lappend rows [join [list [format %.1f $slack] [$end check_role] $kind [get_full_name $pin] $driver \
            [get_full_name [get_property $end startpoint]]] \t]
        if {$slack >= 0} {
            continue
        }
        incr failing
        set total [expr {$total + $slack}]
        dict incr drivers $driver
        dict incr kinds $kind
        if {$slack + $step < 0} {
            incr failing_a0
        }
    }
    write_lines [file join $out hold.tsv] [linsert $rows 0 "slack_ps\tcheck\tkind\tendpoint\tdriver\tstartpoint"]
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 1 > [file join $out hold.rpt]

    # What one more hold buffer buys, from those already placed
    set delays {}
    foreach inst [get_cells -quiet hold*] {
        set name [get_full_name $inst]
        set arrival_in [get_property [get_pins $name/A] arrival_min_rise]
        set arrival_out [get_property [get_pins $name/Y] arrival_min_rise]
        # Buffers that no clock reaches, such as on a tied input, have none.
        if {![string is double -strict $arrival_in] || abs($arrival_in) > 1e6 || abs($arrival_out) > 1e6} {
            continue
        }
        lappend delays [expr {$arrival_out - $arrival_in}]
    }
    set delays [lsort -real $delays]

    set lines [list \
        [figure parasitics_fast $parasitics] \
        [figure hold_uncertainty $b1_hold_uncertainty ps] \
        [figure hold_failing $failing endpoints] \
        [figure hold_failing_at_a0 $failing_a0 endpoints] \
        [figure hold_within_margin [expr {[llength $rows] - $failing}] "endpoints, 0 to $b1_hold_uncertainty ps"] \
        [figure hold_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps] \
        [figure hold_worst_by_kind [expr {[dict size $worst_of_kind] ? [join [lmap {kind slack} $worst_of_kind {string cat $kind = $slack}] ,] : "none within 50 ps"}]] \
        [figure hold_tns [format %.1f $total] ps] \
        [figure hold_endpoint_kinds [expr {[dict size $kinds] ? [join [lmap {kind count} $kinds {string cat $kind = $count}] ,] : "none"}]] \
        [figure hold_drivers [dict size $drivers]]]
    if {[llength $delays]} {
        lappend lines [figure hold_buffer_delay_least [format %.1f [lindex $delays 0]] ps] \
            [figure hold_buffer_delay_median [format %.1f [lindex $delays [expr {[llength $delays] / 2}]]] ps]
    }
    write_lines [file join $out hold.txt] $lines
    puts [join $lines \n]
    exit
}

# level size
# Fillers and taps are not counted: an ECO takes fillers out and puts them
# back around what it places.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set hold_buffers 0
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers $inst
        continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}

# free rows
# Filler area in bins of 1 um, to tell how much room an added cell finds
# within the 5 um that the ECO may move it.
array set free {}
foreach inst $fillers {
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $dbu}],[expr {[$box yMin] / $dbu}]
    set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    if {[info exists free($key)]} {
        set free($key) [expr {$free($key) + $area}]
    } else {
        set free($key) $area
    }
}

proc free_area_near {name} {
    global free dbu
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return ""
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $dbu}]
    set row [expr {$y / $dbu}]
    set area 0.0
    for {set i -5} {$i <= 5} {incr i} {
        for {set j -5} {$j <= 5} {incr j} {
            set key [expr {$column + $i}],[expr {$row + $j}]
            if {[info exists free($key)]} {
                set area [expr {$area + $free($key)}]
            }
        }
    }
    return [format %.2f $area]
}

proc instance_of {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    return [get_full_name [$pin instance]]
}

# hold fixes
# A hold buffer adds late delay too, about 30 ps at this corner, so an
# endpoint with less than 40 ps of setup slack has no room for one.
set hold_rows {}
set hold_failing 0
set hold_drivers {}
set hold_setup_tight 0
set hold_least_free ""
set hold_file [file join $out hold.tsv]
if {![file exists $hold_file]} {
    error "$hold_file is missing: the fast corner's session comes first"
}
foreach row [read_rows $hold_file] {
    lassign $row slack check kind endpoint driver
    if {$slack >= 0} {
        continue
    }
    incr hold_failing
    dict incr hold_drivers $driver
    set pin [expr {$kind eq "port" ? [get_ports $endpoint] : [get_pins $endpoint]}]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < 40} {
        incr hold_setup_tight
    }
    set room [expr {$kind eq "port" ? [free_area_near [instance_of $driver]] : [free_area_near [instance_of $endpoint]]}]
    if {$room ne "" && ($hold_least_free eq "" || $room < $hold_least_free)} {
        set hold_least_free $room
    }
    lappend hold_rows [join [list $slack [format %.1f $setup_slack] $room $endpoint $driver] \t]
}
write_lines [file join $out hold_fixes.tsv] [linsert $hold_rows 0 "hold_slack_ps\tsetup_slack_ps\tfree_um2\tendpoint\tdriver"]

# transitions at the slow corner
set slew_report [file join $out slew.rpt]
report_check_types -max_slew -violators -no_line_splits -digits 1 > $slew_report
set file [open $slew_report]
set lines [split [read $file] \n]
close $file
set slew_rows {}
set slew_pins 0
set slew_pins_a0 0
set slew_worst ""
set slew_nets {}
set slew_clock_nets {}
set slew_least_free ""
foreach line $lines {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
        continue
    }
    incr slew_pins
    if {$slew_worst eq "" || $slack < $slew_worst} {
        set slew_worst $slack
    }
    # The SDC's limit binds only where the Liberty's own is looser.
    set slack_a0 $slack
    if {$limit == $b1_max_transition} {
        set slack_a0 [expr {$slack + $a0_max_transition - $b1_max_transition}]
    }
    if {$slack_a0 < 0} {
        incr slew_pins_a0
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {$net eq "" ? $name : [get_full_name $net]}]
    set driver [driver_of $pin]
    set clock [sta::is_clock $pin]
    set room [free_area_near [instance_of $driver]]
    if {$clock} {
        dict incr slew_clock_nets $net_name
    } else {
        dict incr slew_nets $net_name
        if {$room ne "" && ($slew_least_free eq "" || $room < $slew_least_free)} {
            set slew_least_free $room
        }
    }
    lappend slew_rows [join [list $slack $limit $slew $clock $room $name $net_name $driver] \t]
}
write_lines [file join $out slew.tsv] [linsert $slew_rows 0 "slack_ps\tlimit_ps\tslew_ps\tclock\tfree_um2\tpin\tnet\tdriver"]

# Pins within 10 ps of the limit, which a move or a resize nearby can tip
set worst_report [file join $out slew_worst.rpt]
report_check_types -max_slew -max_count 100000 -no_line_splits -digits 1 > $worst_report
set file [open $worst_report]
set slew_near [regexp -all -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+([0-9]\.\d)\s+\(MET\)} [read $file]]
close $file

# fix estimate
# One hold buffer for each failing endpoint, or one for each driver that
# failing endpoints share, and one resize or buffer for each data net over
# its limit. Clock nets are frozen with the tree and are counted apart.
set budget [expr {int(0.04 * $cells)}]
set slew_fixes [dict size $slew_nets]
set least [expr {[dict size $hold_drivers] + $slew_fixes}]
set most [expr {$hold_failing + $slew_fixes}]

set file [open [file join $out hold.txt]]
set lines [split [string trimright [read $file] \n] \n]
close $file
set lines [linsert $lines 0 \
    [figure level $block_name] \
    [figure mode $mode] \
    [figure parasitics_slow $parasitics] \
    [figure cells $cells] \
    [figure hold_buffers_a0 $hold_buffers] \
    [figure eco_budget_4pct $budget instances]]
lappend lines \
    [figure hold_setup_below_40ps $hold_setup_tight endpoints] \
    [figure hold_least_free_5um [expr {$hold_least_free eq "" ? "none" : $hold_least_free}] um2] \
    [figure max_transition $b1_max_transition ps] \
    [figure slew_failing_pins $slew_pins] \
    [figure slew_failing_pins_at_a0 $slew_pins_a0] \
    [figure slew_failing_data_nets $slew_fixes] \
    [figure slew_failing_clock_nets [dict size $slew_clock_nets]] \
    [figure slew_worst_slack [expr {$slew_worst eq "" ? "none" : $slew_worst}] ps] \
    [figure slew_within_10ps $slew_near pins] \
    [figure slew_least_free_5um [expr {$slew_least_free eq "" ? "none" : $slew_least_free}] um2] \
    [figure eco_least $least [format "instances, %.2f%% of cells" [expr {100.0 * $least / $cells}]]] \
    [figure eco_most $most [format "instances, %.2f%% of cells" [expr {100.0 * $most / $cells}]]]
write_lines [file join $out summary.txt] $lines
puts [join $lines \n]
