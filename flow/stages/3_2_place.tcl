# Stage 3.2: timing repair and detailed placement

foreach library [glob flow/lib/*.tcl] {
    source $library
}
set block_name $::env(BLOCK)

flow::load_stage 3_1_global_place
source flow/$block_name/setup.tcl

# Every port gets a buffer of its own, which the sign-off asks of a block.
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow::report_placed [file join [flow::results] reports 3_place]

flow::require_constrained
flow::require_legal_macros
flow::require_supplies
flow::save_stage 3_place
