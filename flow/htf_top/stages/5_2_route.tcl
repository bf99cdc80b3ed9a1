# Stage 5.2 of the top: detailed route on the global routes, up to M7

foreach library [glob flow/lib/*.tcl] {
    source $library
}
source flow/htf_top/reports.tcl
source flow/htf_top/checks.tcl
set reports [file join [flow::results] reports]

flow::load_stage 5_1_global_route {slow fast}
set ::clock_tree_built 1
source flow/htf_top/setup.tcl
source flow/htf_top/route.tcl

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc [file join $reports 5_route_drc.rpt] \
    -verbose 1
source flow/htf_top/eco.tcl
check_antennas -report_file [file join $reports 5_route_antenna.rpt]

# The database is saved ahead of extraction, which drops the router's
# patches.
flow::require_routed [file join $reports 5_route_check_drc.rpt]
flow::save_stage 5_route

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
flow::report_built [file join $reports 5_route]
report_partition_clocks [file join $reports 5_route.partitions.rpt]
report_channel_nets [file join $reports 5_route.channels.rpt]
