# htf_sector clock tree, for the stage after placement

# The tree builder would put the register files on a tree of their own,
# clocked well before the flops that they talk to. Their clock pins are
# taken off the clock for the build and hung on the register tree after it.
set block [ord::get_db_block]
set register_files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend register_files $inst
        [$inst findITerm rclk] disconnect
        [$inst findITerm wclk] disconnect
    }
}

# Clock wires are priced at M5, where the trunks run, in place of the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -max_skew 30

# macro clocks
# Each register file gets a leaf buffer of its own, driven from the net
# that feeds the nearest leaf of the register tree, so that its clock pins
# see about the flops' latency. Only leaves ahead of every clock gate
# count: the table's gated branches have leaves of their own. The two pins
# load 50 fF, so the buffer is a BUFx16f: a BUFx8 clocked the macros 35 to
# 45 ps after the flops at the slow corner, this one 7 to 23 ps. It stands
# in front of the pin edge.
set free_nets [list [[$block findBTerm clk] getNet]]
for {set next 0} {$next < [llength $free_nets]} {incr next} {
    foreach iterm [[lindex $free_nets $next] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_* [$driver getName]]} {
            lappend free_nets [[$driver findITerm Y] getNet]
        }
    }
}
set leaf_drivers {}
foreach net $free_nets {
    foreach iterm [$net getITerms] {
        set leaf [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [$leaf getName]]} {
            lappend leaf_drivers [$leaf getLocation] $net
        }
    }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
foreach inst $register_files {
    set pins [list [$inst findITerm rclk] [$inst findITerm wclk]]
    set pin_box [[lindex $pins 0] getBBox]
    set macro_box [$inst getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - $dbu}]
    } else {
        set x [expr {[$macro_box xMax] + $dbu}]
    }

    set nearest ""
    set best 1e18
    foreach {location feed} $leaf_drivers {
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $feed
        }
    }
    foreach pin $pins {
        $pin connect $nearest
    }
    set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R \
        -load_pins [get_pins [list [$inst getName]/rclk [$inst getName]/wclk]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index]
    set_dont_touch $buffer
    incr index
}
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands.
set ::clock_tree_built 1
flow::read_constraints constraints/htf_sector.func.sdc
unset_case_analysis [get_ports scan_en]
