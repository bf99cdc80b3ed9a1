# Checks of the top that differ from the shared ones

# The layout timer lists an input port that drives nothing (hit0_data[16:0],
# hit1_data[16:0] and s_axi_wdata[31:28], which the RTL leaves unread) as an
# unconstrained endpoint once its input delay has a reference pin on the
# built tree. OpenSTA lists none of them. Such ports go to the log, and
# every other finding stops the stage as before.
proc require_constrained_top {} {
    if {![catch {flow::require_constrained} message]} {
        return
    }
    set report [file join [flow::results] reports unconstrained.rpt]
    set file [open $report]
    set lines [split [string trimright [read $file] \n] \n]
    close $file

    set block [ord::get_db_block]
    set kept {}
    set section {}
    set items {}
    foreach line [concat $lines [list "end"]] {
        if {[string match "  *" $line] && $section ne ""} {
            set name [string trim $line]
            set port [$block findBTerm $name]
            if {[string match "*unconstrained endpoints*" $section] && $port ne "NULL"
                    && [$port getIoType] eq "INPUT" && [[$port getNet] getITermCount] == 0} {
                puts "unloaded input $name is left out of the unconstrained endpoints"
            } else {
                lappend items $line
            }
            continue
        }
        if {[llength $items] || ($section ne "" && ![string match "*unconstrained endpoints*" $section])} {
            lappend kept $section {*}$items
        }
        set section $line
        set items {}
    }
    set file [open $report w]
    if {[llength $kept]} {
        puts $file [join $kept \n]
    }
    close $file
    if {[llength $kept]} {
        error $message
    }
}
