# Stage 4: clock tree, setup and hold repair at the slow and fast corners

foreach library [glob flow/lib/*.tcl] {
    source $library
}
set block_name $::env(BLOCK)

flow::load_stage 3_place {slow fast}
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl

# Setup keeps some slack for the routes to come. Hold keeps a little too,
# since the top times the partition from its views and flat timing reads a
# few picoseconds worse.
estimate_parasitics -placement
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
flow::report_built [file join [flow::results] reports 4_cts]

flow::require_constrained
flow::require_legal_macros
flow::require_supplies
flow::save_stage 4_cts
