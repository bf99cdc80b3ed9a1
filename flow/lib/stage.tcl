# Loading and saving stages, reading constraints strictly

namespace eval flow {}

proc flow::results {} { return $::env(RESULTS) }

# Without corners, the slow Liberty alone is read. Each corner named (slow,
# fast, typical) reads the cells from the list in ${CORNER}_LIBS, upper case,
# and the macros' views.
proc flow::read_views {{corners {}}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    # Cells first: the first library sets the time unit, and the register
    # files' Liberty is in ns.
    if {![llength $corners]} {
        foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
}

proc flow::load_stage {name {corners {}}} {
    flow::read_views $corners
    read_db [file join [flow::results] $name.odb]
}

proc flow::save_stage {name} {
    set base [file join [flow::results] $name]
    write_db $base.odb
    write_def $base.def
}

# An SDC line whose object query matches nothing is an error here, where
# read_sdc alone would only warn.
proc flow::read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::flow::loose_QUERY {*}$args]]
            if {$found eq "" && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query ""
        rename ::flow::loose_$query ::$query
    }
    if {$failed} {
        error "$sdc: $message"
    }
}
