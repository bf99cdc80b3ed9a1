# Checks that stop a stage

namespace eval flow {}

proc flow::require_constrained {} {
    set report [file join [flow::results] reports unconstrained.rpt]
    check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $report

    # The first timing update can print a logged warning into the report,
    # such as one on the tied pins of a partition's timing model at the top.
    # Such lines go to the log, and only the checks' findings stop the stage.
    set file [open $report]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set findings {}
    foreach line $lines {
        if {[regexp {^\[WARNING [A-Z]+-\d+\]} $line]} {
            puts $line
        } elseif {$line ne ""} {
            lappend findings $line
        }
    }
    set file [open $report w]
    if {[llength $findings]} {
        puts $file [join $findings \n]
    }
    close $file
    if {[llength $findings]} {
        error "timing is incomplete, see $report"
    }
}

# Macros lie inside the core, on the manufacturing grid, in a legal
# orientation, fixed, and clear of each other.
proc flow::require_legal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set orient [$inst getOrient]
        set turned [expr {$orient in {R90 R270 MXR90 MYR90}}]
        if {($turned && ![$master getSymmetryR90]) ||
            ($orient in {MY R180} && ![$master getSymmetryY]) ||
            ($orient in {MX R180} && ![$master getSymmetryX])} {
            lappend faults "$name has an orientation that its LEF does not allow ($orient)"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {![llength $boxes]} {
        lappend faults "no macro is placed"
    }
    if {[llength $faults]} {
        error "illegal macros:\n  [join $faults "\n  "]"
    }
}

# Every supply pin sits on a supply net, and each supply net is one grid.
proc flow::require_supplies {args} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are not on a supply net, such as [lrange $faults 0 4]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName] {*}$args
        }
    }
}

# Worst setup slack is no worse than the given bound, in the session's time
# unit: a stage stops here rather than hand a far miss to the next one.
proc flow::require_setup {least} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$worst < $least} {
        error [format "setup misses by %.1f, more than the %.1f that the next stage may mend" [expr {-$worst}] [expr {-$least}]]
    }
}

# The router's checker finds no violation on the detailed routes. The
# count is taken from its report.
proc flow::require_routed {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    if {$count} {
        error "$count routing violations, see $report"
    }
}

# Every site of every row is taken by a cell or a filler: no gap is left.
# Rows that a macro splits share a height, so each height compares the
# length that its rows offer with the length that cells cover.
proc flow::require_filled {} {
    set block [ord::get_db_block]
    set offered {}
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict incr offered [$box yMin] [$box dx]
        dict set spans [$box yMin] {}
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            if {[dict exists $spans $y]} {
                dict lappend spans $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    set short {}
    dict for {y list} $spans {
        set covered 0
        set reach -1
        foreach span [lsort -integer -index 0 $list] {
            lassign $span x0 x1
            set x0 [expr {max($x0, $reach)}]
            if {$x1 > $x0} {
                incr covered [expr {$x1 - $x0}]
                set reach $x1
            }
        }
        if {$covered < [dict get $offered $y]} {
            lappend short $y
        }
    }
    if {[llength $short]} {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        error "[llength $short] row heights have gaps, the first at y = [expr {double([lindex $short 0]) / $dbu}] um"
    }
}
