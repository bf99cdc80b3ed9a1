# Reads one hand-off SDC in a plain timer session, with the level's netlist,
# Liberty and parasitics, and stops on any message or on a port without a delay

set level $::env(LEVEL)
set sdc $::env(SDC)

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# constraints
# The timer only warns on a name that matches nothing, so every message
# printed while the SDC is read counts as a failure. with_output_to_variable
# would swallow a Tcl error, so the output is caught by hand.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$failed} {
    fail "[file tail $sdc]: $message"
}
if {[string trim $messages] ne ""} {
    puts $messages
    fail "[file tail $sdc] does not read cleanly"
}

# port delays
# The constraints are written back out, one port a line, and every port is
# looked up there. A clock port needs no delay, and an input bound by
# set_max_delay -from (the resets at the top) needs none either.
set written $::env(WRITTEN)
write_sdc -no_timestamp $written
set file [open $written]
set text [regsub -all {\\\n\s*} [read $file] " "]
close $file

set clock_ports {}
set delays {}
foreach line [split $text \n] {
    set names [lmap {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {set name}]
    if {[string match "create_clock *" $line]} {
        lappend clock_ports {*}$names
    } elseif {[regexp {^set_max_delay .*-from } $line]} {
        foreach name $names {
            dict set delays $name min 1
            dict set delays $name max 1
        }
    } elseif {[regexp {^set_(?:input|output)_delay } $line]} {
        set sides {}
        foreach side {min max} {
            if {[regexp " -$side " $line]} {
                lappend sides $side
            }
        }
        if {![llength $sides]} {
            set sides {min max}
        }
        foreach name $names {
            foreach side $sides {
                dict set delays $name $side 1
            }
        }
    }
}

set missing {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach side {min max} {
        if {![dict exists $delays $name $side]} {
            lappend missing "$name -$side"
        }
    }
}
if {[llength $missing]} {
    fail "[file tail $sdc] leaves [llength $missing] port delays out, such as [lindex $missing 0]"
}
puts "[file tail $sdc]: [llength [all_inputs]] inputs and [llength [all_outputs]] outputs, every one with a delay or a clock"
