# htf_top timing ECO on the routed database: repair on extracted wires,
# with the nets that it touches routed again, and the logic and the channel
# nets left as they are

# Hold at the fast corner comes out of the detailed route with a few
# picoseconds in hand. The round brings setup and hold back to 10 ps, the
# least that the partitions' later views and flat timing may take.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
hold_channel_nets 1
repair_routed_timing \
    -setup_margin 10 \
    -hold_margin 10 \
    -repair_args {-skip_pin_swap -skip_gate_cloning} \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
hold_channel_nets 0
