# Flat timing of the top and its partition instances, one mode at one corner

set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set out $::env(FLAT_OUT)
set libraries $::env(FLAT_LIBS)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set path_count $::env(FLAT_PATHS)
set name $mode.$corner

proc note {text} {
    puts $::summary $text
    puts $text
}

proc fail {text} {
    note "FAIL: $text"
    set ::failed 1
}

proc step {label} {
    puts [format "%6.1f s: %s" [expr {([clock milliseconds] - $::start) / 1000.0}] $label]
}

file mkdir $out
set summary [open [file join $out $name.summary] w]
set failed 0
set start [clock milliseconds]

if {[catch {

# inputs
# A missing file stops the session before anything is read.
set missing {}
foreach file [concat $libraries $partition_netlist $partition_spef $top_netlist $top_spef $sdc] {
    if {![file isfile $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    error "missing: [join $missing {, }]"
}
switch $check {
    setup { set side max }
    hold { set side min }
    default { error "FLAT_CHECK must be setup or hold, not $check" }
}

# libraries
# The cells come first, since the first library sets the units (ps) and
# the register files' Liberty is in ns.
step "libraries"
foreach library $libraries {
    read_liberty $library
}

# netlists
step "netlists"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -no_black_boxes $top

set instances {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} {
        lappend instances [get_full_name $cell]
    }
}
if {![llength $instances]} {
    error "$top holds no instance of $partition"
}
note "design: $top with [llength $instances] instances of $partition ([join [lsort -dictionary $instances] { }]), [sta::network_leaf_instance_count] leaf cells"

# parasitics
# Each partition instance takes the partition's own extraction under its
# instance path, and the top's extraction ends at the partition pins.
step "parasitics"
read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $partition_spef
}

# constraints
# The top's port budgets count from the mean clock arrival at the top's own
# registers, as in its sign-off and its hand-off views, and not from a mean
# over the partitions' registers too. The session reads a copy of the SDC,
# with the files it sources inlined, in which at_mean_arrival is replaced by
# top_mean_arrival below.
step "constraints"
proc top_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        error "top_mean_arrival: $name has no propagated arrival at any register"
    }
    set pattern "^(?:[join [lmap instance $::instances { regsub -all {\W} $instance {\\&} }] |])/"
    set times {}
    set own {}
    dict for {pin corners} $pins {
        if {[regexp $pattern [sta::get_full_name $pin]]} continue
        lappend own $pin
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    if {![llength $own]} {
        error "top_mean_arrival: $name reaches no register of the top itself"
    }
    set own_means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    set ranked {}
    foreach pin $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "top_mean_arrival: $name reaches every register of the top inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set ::clock_arrival::chosen($name,$label) $pin
    dict for {corner mean} $own_means {
        note [format "%s: mean arrival at %d top registers %.1f ps, at all %d registers %.1f ps (%s)" $name \
            [llength $own] [sta::time_sta_ui $mean] [dict size $pins] [sta::time_sta_ui [dict get $means $corner]] $corner]
    }
    return [list -clock $name -reference_pin $pin]
}

proc session_sdc {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> sourced]} {
            lappend lines "# from $sourced" [session_sdc $sourced]
        } else {
            lappend lines [regsub -all {\mat_mean_arrival\M} $line top_mean_arrival]
        }
    }
    return [join $lines \n]
}

set session_sdc [file join $out $name.sdc]
set channel [open $session_sdc w]
puts $channel [session_sdc $sdc]
close $channel
if {![regexp {\mtop_mean_arrival\M} [session_sdc $sdc]]} {
    error "$sdc sets no port budget against at_mean_arrival"
}
set ::clock_tree_built 1
read_sdc $session_sdc
set_propagated_clock [all_clocks]

# The register files have a typical view only, which serves every corner,
# so they take twice the derate of the other cells, as in the partition's SDC.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {![llength $register_files]} {
    error "no register file among the libraries"
}
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# annotation
# Drivers without a load (unused ports, spare adder outputs, unread register
# file bits) have no parasitics, so only loaded drivers count.
step "annotation"
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no count of unannotated drivers from report_parasitic_annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
    if {![string match " *" $line]} continue
    set pin_name [string trim $line]
    set pin [sta::find_pin $pin_name]
    if {$pin in {"" NULL}} {
        set pin [get_ports -quiet $pin_name]
    }
    if {$pin in {"" NULL}} {
        error "unannotated driver $pin_name is not in the netlist"
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        set loads 0
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
        if {$loads} {
            lappend unannotated $pin_name
            break
        }
    }
}
set report [open [file join $out $name.annotation.rpt] w]
puts $report $annotation
puts $report "Loaded drivers without parasitics: [llength $unannotated]"
puts $report [join $unannotated \n]
close $report
note "unannotated loaded drivers: [llength $unannotated]"
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded drivers lack parasitics, for example [lindex $unannotated 0] (see $name.annotation.rpt)"
}

# unconstrained endpoints
step "unconstrained endpoints"
set unconstrained {}
foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach pin [lrange $problem 1 end] {
        lappend unconstrained $pin
    }
}
note "unconstrained endpoints: [llength $unconstrained]"
if {[llength $unconstrained]} {
    set report [open [file join $out $name.unconstrained.rpt] w]
    puts $report [join $unconstrained \n]
    close $report
    fail "[llength $unconstrained] endpoints are unconstrained, for example [lindex $unconstrained 0] (see $name.unconstrained.rpt)"
}

# slack
step "slack"
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
note [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $check $mode $corner $worst $total]
if {$worst < 0} {
    set violators [llength [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.001]]
    fail [format "%s slack is negative at %d endpoints (WNS %.1f ps)" $check $violators $worst]
}

# path classes
# Register paths are split by level: these are what the views stand for.
step "path classes"
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set comma [string first , $key]
        note "port budgets of [string range $key 0 $comma-1] count from [string range $key $comma+1 end]"
    }
}
set pattern "^(?:[join [lmap instance $instances { regsub -all {\W} $instance {\\&} }] |])/"
foreach kind {clock data} {
    set partition_pins($kind) {}
    set top_pins($kind) {}
    foreach pin [all_registers -${kind}_pins] {
        if {[regexp $pattern [get_full_name $pin]]} {
            lappend partition_pins($kind) $pin
        } else {
            lappend top_pins($kind) $pin
        }
    }
}
set classes [list \
    "partition to partition" [list -from $partition_pins(clock) -to $partition_pins(data)] \
    "partition to top" [list -from $partition_pins(clock) -to $top_pins(data)] \
    "top to partition" [list -from $top_pins(clock) -to $partition_pins(data)] \
    "top to top" [list -from $top_pins(clock) -to $top_pins(data)] \
    "from input ports" [list -from [all_inputs -no_clocks]] \
    "to output ports" [list -to [all_outputs]]]
note [format "%-24s %10s  %s" "$check paths" "slack (ps)" "worst path"]
foreach {label arguments} $classes {
    if {[llength [lsearch -all -exact [lmap {option pins} $arguments { llength $pins }] 0]]} {
        note [format "%-24s %10s" $label "no path"]
        continue
    }
    set worst_end ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$arguments] {
        if {$worst_end eq "" || [get_property $end slack] < [get_property $worst_end slack]} {
            set worst_end $end
        }
    }
    if {$worst_end eq ""} {
        note [format "%-24s %10s" $label "no path"]
        continue
    }
    note [format "%-24s %10.1f  %s to %s" $label [get_property $worst_end slack] \
        [get_full_name [get_property $worst_end startpoint]] [get_full_name [get_property $worst_end endpoint]]]
}

# worst paths
step "worst paths"
report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -format end -digits 1 > [file join $out $name.endpoints.rpt]
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > [file join $out $name.paths.rpt]

} message]} {
    fail $message
}

step "end"
note [expr {$failed ? "FAIL: $check $mode $corner" : "PASS: $check $mode $corner"}]
close $summary
exit $failed
