# Stage 2: floorplan, macros, taps, power grid and pins

foreach library [glob flow/lib/*.tcl] {
    source $library
}
set block_name $::env(BLOCK)

flow::read_views
read_verilog [file join [flow::results] 1_synth.v]
link_design $block_name
source flow/$block_name/setup.tcl
flow::require_constrained

source flow/$block_name/floorplan.tcl

flow::require_legal_macros
flow::require_supplies -floorplanning
flow::save_stage 2_floorplan
