# gatesyn script: gatesyn tools/synth.tcl TOP NETLIST REPORT_DIR RTL_FILES..
# Kit views, the constraints and the thread count come from the environment
# (flow/asap7.mk and tools/tools.mk).

lassign $argv top netlist reports
set sources [lrange $argv 3 end]

set_thread_count $::env(TOOL_THREADS)

# Cells first, since the first library sets the time unit (ps); the
# register files' Liberty is in ns and comes last.
read_liberty -dont_use $::env(DONT_USE) {*}$::env(SLOW_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# Registers stay as the RTL names them, with the RTL's polarity, so that the
# sign-off equivalence and RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high $::env(TIE_HIGH) -low $::env(TIE_LOW)

read_slang -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC)

# The RTL's clock gates stay as placed, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The inner stages guide the equivalence check of this netlist and of the
# placed ones made from it.
set stages [file join $reports stages]
file delete -force $stages
synthesize -effort high -stages $stages

write_netlist -flat $netlist
report_cell_usage > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/limits.rpt
