# Reads a hand-off folder back and stops on the first view that does not
# open or does not match the netlist

set level $::env(LEVEL)
set out $::env(OUT)
set corners {SS TT FF}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# Port names without escapes, sorted
proc bits {names} {
    set found {}
    foreach name $names {
        lappend found [string map {"\\" ""} $name]
    }
    lsort -unique $found
}

# netlist and parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog [file join $out $level.v]
if {[catch {link_design $level} message]} {
    fail "$level.v does not link: $message"
}
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set ports [bits $ports]
puts "netlist: [llength $ports] ports, [llength [$block getInsts]] instances"

read_spef [file join $out $level.spef]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "no count of unannotated drivers in the report"
}

# Outputs that drive nothing (spare carries, unread bits of the register
# files) are listed too, and have no wire to extract.
set unannotated {}
foreach line [split $annotation \n] {
    if {[string match " *" $line]} {
        set pin [string trim $line]
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            lappend unannotated $pin
        }
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] driven nets have no parasitics in $level.spef, such as [lindex $unannotated 0]"
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    fail "some nets of $level.spef are annotated only in part"
}

# abstract
# Read after the design, so that the block's own master does not clash
# with the netlist's module.
read_lef [file join $out $level.lef]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "$level.lef has no macro $level"
}
if {![$master isBlock]} {
    fail "$level in $level.lef is not a block"
}
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins [$mterm getName]
    }
}
if {[bits $pins] ne $ports} {
    fail "the pins of $level.lef differ from the netlist's ports"
}
puts "abstract: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength $pins] signal pins"

# timing models
foreach corner $corners {
    set file [file join $out ${level}_$corner.lib]
    read_liberty $file
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
        fail "[file tail $file] has no cell $level"
    }
    set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
    set missing {}
    foreach port $ports {
        if {$port ni $names && [regsub {\[\d+\]$} $port ""] ni $names} {
            lappend missing $port
        }
    }
    if {[llength $missing]} {
        fail "[file tail $file] lacks [llength $missing] ports, such as [lindex $missing 0]"
    }
}

# The fastest clock-to-output of every output must fall from SS to TT to FF.
# One model with the slow clock-to-output at FF is the fault that writing
# each corner in a session of its own avoids.
proc clock_to_output {file} {
    set source [open $file]
    set text [read $source]
    close $source
    set found {}
    foreach chunk [lrange [split [string map {"pin(\"" \x01} $text] \x01] 1 end] {
        if {![regexp {^([^"]+)"\)\s*\{\s*direction\s*:\s*output;} $chunk -> pin]} {
            continue
        }
        set least {}
        foreach {match arc} [regexp -all -inline {timing_type : rising_edge;.*?cell_(?:rise|fall)\(\w+\) \{\s*values\("([-0-9.]+)[,"]} $chunk] {
            if {$least eq "" || $arc < $least} {
                set least $arc
            }
        }
        if {$least ne ""} {
            dict set found $pin $least
        }
    }
    return $found
}
set table {}
foreach corner $corners {
    dict set table $corner [clock_to_output [file join $out ${level}_$corner.lib]]
}
set outputs [dict keys [dict get $table SS]]
if {![llength $outputs]} {
    fail "${level}_SS.lib has no clock-to-output arc"
}
foreach pin $outputs {
    lassign [lmap corner $corners {
        if {![dict exists $table $corner $pin]} {
            fail "${level}_$corner.lib has no clock-to-output arc at $pin"
        }
        dict get $table $corner $pin
    }] slow typical fast
    if {!($slow > $typical && $typical > $fast)} {
        fail "clock to $pin does not fall from SS to FF: $slow, $typical, $fast ps"
    }
}
set first [lindex [lsort $outputs] 0]
puts "timing models: [llength $outputs] outputs with clock-to-output falling from SS to FF\
    (at $first [join [lmap corner $corners {dict get $table $corner $first}] {, }] ps)"
puts "hand-off views of $level read back"
