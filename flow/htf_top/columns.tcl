# Units of the top and the column that each one keeps to

set ::column_units {
    west {u_hit0_input u_hit1_input u_timer u_distributor u_hit_stage}
    east {u_selector u_track_fifo u_axi_slave u_config u_partition_reset u_core_reset u_core_reset_axi u_axi_reset u_reset_source
          u_reset_stage u_broadcast_stage u_cfg_stage u_candidate_stage u_status_stage}
}

# Returns the column of each movable cell. Registers take their unit's
# column. The flat netlist names no unit for the logic between them, so
# each such cell goes wave by wave to the column of most of what it drives
# (registers, ports, the partitions' pins and cells already settled). A path
# from one column to the other then crosses once, right behind its launch
# register. Cells that drive nothing with a column follow their other
# neighbours, and the last ones go east. Nets of 64 pins and more (clocks,
# resets, scan_en) carry no column.
proc column_of_cells {} {
    set block [ord::get_db_block]
    set known [dict create]
    set free {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} {
            continue
        }
        set unit [lindex [split [regsub {^g_half\[\d+\]\.} [$inst getName] ""] .] 0]
        set column ""
        if {[$master isSequential]} {
            foreach {side units} $::column_units {
                if {$unit in $units} {
                    set column $side
                }
            }
        }
        if {$column ne ""} {
            dict set known $inst $column
        } else {
            lappend free $inst
        }
    }

    set free [spread_columns known $free loads]
    set free [spread_columns known $free neighbours]
    foreach inst $free {
        dict set known $inst east
    }
    return $known
}

# Settles the free cells whose loads, or all neighbours, have a column, in
# waves until none settles, and returns the rest.
proc spread_columns {known_name free kind} {
    upvar $known_name known
    set block [ord::get_db_block]
    set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    while {[llength $free]} {
        set settled {}
        set left {}
        foreach inst $free {
            set votes [dict create west 0 east 0]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {($kind eq "loads" && ![$iterm isOutputSignal]) || $net eq "NULL" || [$net isSpecial]
                    || [$net getITermCount] + [$net getBTermCount] >= 64} {
                    continue
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} {
                        continue
                    }
                    if {[dict exists $known $cell]} {
                        dict incr votes [dict get $known $cell]
                    } elseif {[[$cell getMaster] isBlock]} {
                        dict incr votes [expr {[[$other getBBox] xMin] < $middle ? "west" : "east"}]
                    }
                }
                foreach bterm [$net getBTerms] {
                    dict incr votes [expr {[[$bterm getBBox] xMin] < $middle ? "west" : "east"}]
                }
            }
            set west [dict get $votes west]
            set east [dict get $votes east]
            if {$west > $east} {
                lappend settled $inst west
            } elseif {$east > $west} {
                lappend settled $inst east
            } else {
                lappend left $inst
            }
        }
        if {![llength $settled]} {
            break
        }
        foreach {inst column} $settled {
            dict set known $inst $column
        }
        set free $left
    }
    return $free
}

# Fences the west column over its rows for global placement, with the
# cells that belong there. The rest of the core, where only the east column
# has rows, takes the other cells. A fence for each column would leave the
# core's own region with the partitions and no rows, which the placer
# refuses.
proc fence_west_column {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach row [$block getRows] {
        if {[string match *_west [$row getName]]} {
            lappend boxes [$row getBBox]
        }
    }
    set region [odb::dbRegion_create $block west]
    $region setRegionType EXCLUSIVE
    set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    odb::dbBox_create $region [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
        [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] $right \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set group [odb::dbGroup_create $region west]

    set counts [dict create west 0 east 0]
    dict for {inst column} [column_of_cells] {
        if {$column eq "west"} {
            $group addInst $inst
        }
        dict incr counts $column
    }
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [[$inst getBBox] xMax] <= $right} {
            $group addInst $inst
        }
    }
    puts "columns: [dict get $counts west] cells west, [dict get $counts east] east"
}

# Takes the fences away, so that repair and legalization may use either
# column.
proc free_columns {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# Repair puts new cells where their pins pull them, which for a net from
# one column to the other can be over a partition, and legalization then
# takes the nearer column by a hair. Each such cell goes to the edge of the
# column that holds most of its neighbours before legalization.
proc settle_strays {} {
    set block [ord::get_db_block]
    set west_edge [tcl::mathfunc::max {*}[lmap row [$block getRows] {
        expr {[string match *_west [$row getName]] ? [[$row getBBox] xMax] : 0}}]]
    set east_edge [tcl::mathfunc::min {*}[lmap row [$block getRows] {
        expr {[string match *_east [$row getName]] ? [[$row getBBox] xMin] : inf}}]]
    set middle [expr {($west_edge + $east_edge) / 2}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge} {
            set west 0
            set east 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] >= 64} {
                    continue
                }
                set others [$net getBTerms]
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        lappend others $other
                    }
                }
                foreach other $others {
                    if {[[$other getBBox] xMin] < $middle} {
                        incr west
                    } else {
                        incr east
                    }
                }
            }
            lassign [$inst getLocation] x y
            if {$west > $east || ($west == $east && $x < $middle)} {
                $inst setLocation [expr {$west_edge - [$box dx]}] $y
            } else {
                $inst setLocation $east_edge $y
            }
            incr moved
        }
    }
    puts "settled $moved cells that stood over the partitions"
}
