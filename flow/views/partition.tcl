# Views of a placed partition for the top: abstract LEF or one corner's Liberty

foreach library [glob flow/lib/*.tcl] {
    source $library
}
set partition $::env(PARTITION)
set views $::env(VIEWS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {$::env(VIEW) eq "lib"} {
    foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}
read_db $::env(PARTITION_DB)

# abstract
# Occupied layers are blocked whole, so the top routes over the partition
# on M7 only and reaches the pins at its edges.
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $partition.lef]
    exit
}

# A database with a clock tree, whose clock port then drives the root
# buffer alone, is timed with propagated clocks, and its SDC counts the port
# budgets from the tree's mean arrival. A routed one is extracted.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set ::clock_tree_built [expr {[llength [$clock_net getITerms]] < 10}]
set routed [expr {[$clock_net getWire] ne "NULL"}]

# constraints
# The model is written from the functional SDC without its driving cells:
# write_timing_model would count the clock port's driver into every arc.
# scan_en stays free, so that the scan arcs are in the model for shift.
set source [open $::env(PARTITION_SDC)]
set kept {}
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend kept $line
    }
}
close $source
set sdc [file join $views $partition.$::env(CORNER).sdc]
set copy [open $sdc w]
puts $copy [join $kept \n]
close $copy
flow::read_constraints $sdc
unset_case_analysis [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}

# timing model
# Each corner's model comes from a session of its own, since with several
# corners loaded every model takes the slow corner's clock-to-output.
write_timing_model -library_name ${partition}_$::env(CORNER) -cell_name $partition \
    [file join $views ${partition}_$::env(CORNER).lib]
