# htf_sector: settings that every stage reads once the design is loaded

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)

# Signals route on M2 to M6, clocks from M4. The layers need tracks, which
# the floorplan makes before it sets them too.
set ::routing_layers {-signal M2-M6 -clock M4-M6}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers {*}$::routing_layers
}

flow::read_constraints constraints/htf_sector.func.sdc

# The flow leaves scan_en free, where the functional mode holds it low, so
# that repair buffers the enable's tree and later sees the shift paths.
unset_case_analysis [get_ports scan_en]

set ::scan_chains 4
