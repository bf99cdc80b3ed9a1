# htf_sector clock tree, for the stage after placement

# Clock wires are priced at M5, where the trunks run, in place of the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands.
set ::clock_tree_built 1
flow::read_constraints constraints/htf_sector.func.sdc
unset_case_analysis [get_ports scan_en]
