# gatesyn script: gatesyn tools/mutant_synth.tcl TOP NETLIST STAGES RTL_FILES..

lassign $argv top netlist stages
set sources [lrange $argv 3 end]

set_thread_count $::env(TOOL_THREADS)

read_liberty -dont_use $::env(DONT_USE) {*}$::env(SLOW_LIBS)
if {$::env(MUTANT_MACROS) eq "boxes"} {
  read_liberty {*}$::env(MACRO_LIBS)
}

# The register file models are arrays of 8,192 bits, above the default
# limit, and must be built as registers for the proof to see the words.
set_memory_limit 1048576

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top $top {*}$sources
link_design $top
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

file delete -force $stages
synthesize -stages $stages
write_netlist -flat $netlist
