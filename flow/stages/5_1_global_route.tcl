# Stage 5.1: global route, and timing repair on its wires

foreach library [glob flow/lib/*.tcl] {
    source $library
}
set block_name $::env(BLOCK)
set reports [file join [flow::results] reports]

flow::load_stage 4_cts {slow fast}
set ::clock_tree_built 1
source flow/$block_name/setup.tcl
source flow/$block_name/route.tcl

# A route that ends with overflow stops the stage.
global_route -verbose -congestion_report_file [file join $reports 5_1_congestion.rpt]
estimate_parasitics -global_routing
flow::report_built [file join $reports 5_1_global_route_first]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports 5_1_congestion_repaired.rpt]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
flow::report_built [file join $reports 5_1_global_route]

# Detailed routing starts only from a route that nearly meets setup.
flow::require_setup -10
flow::require_constrained
flow::require_supplies
flow::save_stage 5_1_global_route
