# htf_sector timing ECO on the routed database: sizing and buffers only,
# with the logic, the clock tree and the pins left as they are

estimate_parasitics -global_routing
repair_design -match_cell_footprint
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_timing -hold -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement
