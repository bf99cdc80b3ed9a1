# Netlist of a saved stage, for the equivalence check

foreach library [glob flow/lib/*.tcl] {
    source $library
}

flow::load_stage $::env(STAGE)

# Taps, end caps and fill carry no logic.
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# The copy lacks the outputs that the RTL ties off and the layout drives
# (the scan outputs), so that both designs have the same ports. The nets
# that drove them stay as wires.
foreach port $::env(LEFT_OUT_PORTS) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_COPY)
