# Hand-off views of a finished level: abstract, netlists, one
# corner's timing model or one mode and corner's constraints. The database
# is only read, never saved.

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
if {$view in {lib sdc}} {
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

# constraints with numbers for the port delays
# The committed SDC counts the port budgets from the register nearest the
# mean clock arrival (its -reference_pin), by the sign-off helper that it
# sources. The timer then takes that register's late arrival for -max delays
# and its early arrival for -min. The hand-off copy must read without the
# helper, so each delay is written as the budget plus (input) or minus
# (output) the same arrival at this corner, and the text is otherwise kept
# as it stands. The port slacks are then those of the sign-off.
if {$view eq "sdc"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    flow::read_constraints $::env(SDC)

    set corner $::env(CORNER)
    set means {}
    set arrivals {}
    set reference_pins {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        dict set means $name [format %.2f [mean_clock_arrival $name]]
        set words [at_mean_arrival $name]
        if {[lindex $words end-1] ne "-reference_pin"} {
            error "no reference register for $name: $words"
        }
        set pin [lindex $words end]
        dict set reference_pins $name [get_full_name $pin]
        with_output_to_variable text { report_arrival -digits 6 $pin }
        set head "($name ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "no rising arrival of $name at [get_full_name $pin] in:\n$text"
        }
        set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
        dict set arrivals $name min [format %.2f [expr {$early - $rise}]]
        dict set arrivals $name max [format %.2f [expr {$late - $rise}]]
    }

    # The B1 SDC sources A0's, whose text takes the place of that line.
    set sources {}
    proc expand {sdc} {
        lappend ::sources $sdc
        set source [open $sdc]
        set lines [split [string trimright [read $source] \n] \n]
        close $source
        set text {}
        foreach line $lines {
            if {[regexp {^source (constraints/\S+\.sdc)$} $line -> inner]} {
                lappend text {*}[lrange [expand $inner] 1 end]
            } else {
                lappend text $line
            }
        }
        return $text
    }

    set references {}
    set body {}
    foreach line [lrange [expand $::env(SDC)] 1 end] {
        if {[regexp {^source /\S+/sdc\.tcl$} $line]} {
            continue
        }
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
            dict set references $variable $clock
            continue
        }
        if {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)$} $line \
                -> command direction variable side budget ports]} {
            set clock [dict get $references $variable]
            set arrival [dict get $arrivals $clock $side]
            set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
            set line [format "%s -clock %s -%s %.2f %s" $command $clock $side $delay $ports]
        }
        if {[string match {*at_mean_arrival*} $line] || [string match {*\{\*\}$*} $line]} {
            error "$::env(SDC): no number for '$line'"
        }
        if {$line eq "" && [lindex $body end] eq ""} {
            continue
        }
        lappend body $line
        if {[string match "create_clock *" $line]} {
            set last_clock [llength $body]
        }
    }
    set body [linsert $body $last_clock {set_propagated_clock [all_clocks]}]

    set mode [expr {[string match *.shift.sdc $::env(SDC)] ? "scan shift" : "functional"}]
    set stepping [expr {[string match *.b1.* $::env(SDC)] ? "B1" : "A0"}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [[$inst getMaster] getName]
        }
    }
    set name [file rootname [file tail $::env(SDC)]].$corner.sdc
    set sdc [open [file join $out $name] w]
    puts $sdc "# $level stepping $stepping in $mode mode at $corner (ps, fF)"
    puts $sdc "# Generated by flow/views/handoff.tcl ('make handoff') from"
    puts $sdc "# [join $sources { and }]. Do not edit."
    puts $sdc ""
    puts $sdc "# Port delays count from the clock's edge at its port. The budgets count"
    puts $sdc "# from the register nearest the mean clock arrival at this level's own"
    puts $sdc "# registers, as in the sign-off. Each delay is the budget plus (input) or"
    puts $sdc "# minus (output) that register's late arrival for -max and early arrival"
    puts $sdc "# for -min, measured at $corner on the final layout with its parasitics."
    puts $sdc "# Registers inside macros ([join [lsort -unique $macros] {, }]) are not counted."
    puts $sdc "# clock arrivals at $corner, ps after the clock's edge at its port"
    dict for {clock arrival} $arrivals {
        puts $sdc [format "#   %-8s mean %7.2f, reference %s early %7.2f late %7.2f" $clock \
            [dict get $means $clock] [dict get $reference_pins $clock] [dict get $arrival min] [dict get $arrival max]]
    }
    puts $sdc ""
    puts $sdc [join $body \n]
    close $sdc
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
