# Commands of the flow's tools (make include). Nothing outside tools/ names them.

TOOL_THREADS ?= 6
export TOOL_THREADS

# synthesis: $(SYNTHESIZE) TOP NETLIST REPORT_DIR RTL..
SYNTHESIZE = gatesyn tools/synth.tcl

# layout: $(LAYOUT) LOG SCRIPT
LAYOUT = laypnr -threads $(TOOL_THREADS) -no_init -no_splash -exit -log

# a stage is redone when a tool changes
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version)
