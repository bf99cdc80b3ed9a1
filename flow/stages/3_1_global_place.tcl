# Stage 3.1: scan flops, global placement and scan chains

foreach library [glob flow/lib/*.tcl] {
    source $library
}
set block_name $::env(BLOCK)

flow::load_stage 2_floorplan
source flow/$block_name/setup.tcl

flow::swap_scan_flops scan_en

# Each tied pin gets a tie cell of its own beside it.
repair_tie_fanout

global_placement -timing_driven -routability_driven -density 0.60

flow::stitch_scan_chains $::scan_chains scan_in scan_out

flow::require_constrained
flow::require_legal_macros
flow::require_supplies -floorplanning
flow::save_stage 3_1_global_place
