# Hand-off views of a finished level: abstract, netlists, parasitics or one
# corner's timing model. The database is only read, never saved.

foreach library [glob flow/lib/*.tcl] {
    source $library
}
set level $::env(LEVEL)
set out $::env(OUT)
set view $::env(VIEW)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {$view eq "lib"} {
    foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}
read_db $::env(DB)
set block [ord::get_db_block]

# abstract
# Occupied layers are blocked whole, so that the level above routes over
# the block only on the layers that it leaves free.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [file join $out $level.lef]
    exit
}

# netlists
# The plain netlist leaves out taps, end caps and fill, which carry no
# logic. The one with supplies keeps them, since their supply pins count
# for layout against schematic.
if {$view eq "netlist"} {
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} && [$master getName] ni $physical} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical [file join $out $level.v]
    write_verilog -include_pwr_gnd [file join $out $level.pg.v]
    exit
}

# parasitics
# The platform's rules hold one process corner, so one file serves every
# timing corner.
if {$view eq "spef"} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics
    write_spef [file join $out $level.spef]
    exit
}

# timing model
# The SDC is read without its driving cells, since write_timing_model
# would count the clock port's driver into every arc. The command is set
# aside while the SDC is read, so that it is dropped from the files that the
# SDC sources too (the B1 SDC sources A0's). scan_en is left free, so that
# the model keeps the scan arcs for shift.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1

rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
    puts "left out: set_driving_cell on [llength [lindex $args end]] ports"
}
flow::read_constraints $::env(SDC)
rename ::set_driving_cell ""
rename ::handoff_set_driving_cell ::set_driving_cell
unset_case_analysis [get_ports scan_en]

# Each corner is written in a session of its own: with several corners
# loaded, the fast model takes the slow corner's clock-to-output.
write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level \
    [file join $out ${level}_$::env(CORNER).lib]
