# htf_top: settings that every stage reads once the design is loaded

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)

# Signals route on M2 to M7, clocks from M4. M7 runs north to south over
# the partitions, and the horizontal layers stay in the columns and channels.
set ::routing_layers {-signal M2-M7 -clock M4-M7}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers {*}$::routing_layers
}

flow::read_constraints constraints/htf_top.func.sdc

# The flow leaves scan_en free, where the functional mode holds it low, so
# that repair buffers the enable's tree and later sees the shift paths. The
# enable only changes between shift cycles of 10 ns, so its setup paths,
# which reach across the whole strip, get ten cycles of clk here. Both
# counts go by the capturing clock: with hold counted at the launch, paths
# into the axi_clk registers asked for 8 ns of hold once the tree stood.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -end -from [get_ports scan_en]

set ::scan_chains 8

# partitions, sector 0 first
set ::partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == htf_sector"] {get_full_name $cell}]]
