# Stage 5.1 of the top: global route, and timing repair on its wires

foreach library [glob flow/lib/*.tcl] {
    source $library
}
source flow/htf_top/columns.tcl
source flow/htf_top/reports.tcl
source flow/htf_top/checks.tcl
set reports [file join [flow::results] reports]

flow::load_stage 4_cts {slow fast}
set ::clock_tree_built 1
source flow/htf_top/setup.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source flow/htf_top/route.tcl
route_channel_nets
detailed_placement
check_placement -verbose

# A route that ends with overflow stops the stage.
global_route -verbose -congestion_report_file [file join $reports 5_1_congestion.rpt]
estimate_parasitics -global_routing
flow::report_built [file join $reports 5_1_global_route_first]
report_channel_nets [file join $reports 5_1_global_route_first.channels.rpt]

hold_channel_nets 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
settle_strays
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports 5_1_congestion_repaired.rpt]
hold_channel_nets 0
check_placement -verbose
global_connect

estimate_parasitics -global_routing
flow::report_built [file join $reports 5_1_global_route]
report_partition_clocks [file join $reports 5_1_global_route.partitions.rpt]
report_channel_nets [file join $reports 5_1_global_route.channels.rpt]

# Detailed routing starts only from a route that nearly meets setup.
flow::require_setup -10
require_constrained_top
flow::require_supplies
flow::save_stage 5_1_global_route
