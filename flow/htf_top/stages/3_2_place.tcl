# Stage 3.2 of the top: timing repair and detailed placement

foreach library [glob flow/lib/*.tcl] {
    source $library
}
source flow/htf_top/columns.tcl

flow::load_stage 3_1_global_place
source flow/htf_top/setup.tcl

# port buffers
buffer_ports

# design rules
estimate_parasitics -placement
repair_design
settle_strays
detailed_placement

# setup
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
settle_strays
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow::report_placed [file join [flow::results] reports 3_place]

flow::require_constrained
flow::require_legal_macros
flow::require_supplies
flow::save_stage 3_place
