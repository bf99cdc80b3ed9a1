# Stage 6: filler cells in every row, the final database and DEF, final timing

foreach library [glob flow/lib/*.tcl] {
    source $library
}
set block_name $::env(BLOCK)
set reports [file join [flow::results] reports]

flow::load_stage 5_route {slow fast}
set ::clock_tree_built 1
source flow/$block_name/setup.tcl

# Plain fillers alone, of each threshold flavour: decap cells placed after
# routing can break spacing to the wires. The half-width filler closes gaps
# of one site.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
flow::require_filled

flow::require_routed [file join $reports 6_finish_drc.rpt]
flow::require_supplies
flow::save_stage 6_finish

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
flow::report_built [file join $reports 6_finish]
