# Stage 3.1 of the top: scan flops, global placement and scan chains

foreach library [glob flow/lib/*.tcl] {
    source $library
}
source flow/htf_top/scan.tcl
source flow/htf_top/columns.tcl

flow::load_stage 2_floorplan
source flow/htf_top/setup.tcl

# scan flops and ties
flow::swap_scan_flops scan_en
free_partition_scan_inputs $::partitions
repair_tie_fanout

# global placement
fence_west_column
global_placement -timing_driven -routability_driven -density 0.60
free_columns
settle_strays

# scan chains
stitch_top_chains $::partitions

flow::require_constrained
flow::require_legal_macros
flow::require_supplies -floorplanning
flow::save_stage 3_1_global_place
