# htf_top clock trees, for the stage after placement

# clk
# One tree reaches the top's registers and the eight partitions' clock pins
# from the port at mid-height of the east column. The builder takes each
# partition's insertion delay from its timing view (about 260 ps at the
# slow corner) and drives the partitions from early branches, so that their
# registers fall near ours. Our registers then sit some 600 ps behind the
# port at the slow corner.
#
# The tree is frozen after A0, so its edges must meet B1's 90 ps limit at the
# slow corner. The sign-off's extraction read a trunk net of 150 um spans
# 11 ps slower than the flow did (97 against 87 ps), so the tree aims at
# 70 ps. It is also asked for cells at most 80 um apart, which the builder
# keeps only where the rows allow (CTS-0945 reports spans up to 182 um).
set_max_transition -clock_path 70 [all_clocks]
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -max_skew 30 \
    -distance_between_buffers 80
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# partition clocks
# The builder leaves the partitions' registers up to 35 ps ahead of ours at
# the fast corner, and every candidate and status bit that they send then
# needs a chain of hold buffers at the top. A delay buffer at a partition's
# clock pin brings its registers to within 15 ps of our mean, as estimated
# here. The paths out of the partitions have the setup slack for it (70 ps
# and more before the buffers).
estimate_parasitics -placement
set core_fast [mean_clock_arrival clk fast]
foreach name $::partitions {
    set count 0
    while {[lindex [partition_clock $name fast] 2] < $core_fast - 15.0} {
        if {$count == 3} {
            error "$name stays [format %.1f [expr {$core_fast - [lindex [partition_clock $name fast] 2]}]] ps ahead after $count delay buffers"
        }
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name/clk] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clk_delayed]
        set_dont_touch $buffer
        incr count
        estimate_parasitics -placement
    }
    puts [format "%s: %d delay buffers, registers %.1f ps against %.1f ps of ours at the fast corner" \
        $name $count [lindex [partition_clock $name fast] 2] $core_fast]
}

# axi_clk
# axi_clk is clk divided by two outside, edge for edge, and the AXI slave's
# paths to and from the core registers are timed across the two. Its own
# tree is two levels deep, about 500 ps shorter than that of clk, so a
# chain of buffers at its port brings the slave's registers to the mean
# latency of clk at the slow corner, to within half a buffer.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_box [[$block findBTerm axi_clk] getBBox]
set chain_x [expr {double([[$block getCoreArea] xMax]) / $dbu - 2.0}]
set chain_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]

estimate_parasitics -placement
set core_latency [mean_clock_arrival clk slow]
set axi_latency [mean_clock_arrival axi_clk slow]
set step 0.0
set count 0
while {$axi_latency + $step / 2 < $core_latency} {
    if {$count == 60} {
        error "axi_clk stays [format %.1f [expr {$core_latency - $axi_latency}]] ps ahead of clk after $count delay buffers"
    }
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports axi_clk]] \
        -location [list $chain_x $chain_y] -buffer_name axi_clk_delay -net_name axi_clk_delayed]
    set_dont_touch $buffer
    incr count
    estimate_parasitics -placement
    set latency [mean_clock_arrival axi_clk slow]
    set step [expr {$latency - $axi_latency}]
    set axi_latency $latency
}
puts [format "axi_clk: %d delay buffers, mean latency %.1f ps against %.1f ps of clk at the slow corner" \
    $count $axi_latency $core_latency]

# Port budgets count from the mean arrival of the built trees, so the
# constraints are read again once they stand.
source flow/htf_top/setup.tcl
