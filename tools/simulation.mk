# Simulator commands (make include). Nothing outside tools/ names them.

SIM_THREADS ?= 1

# four-state run, compiled and run at once, which exits 1 on $error:
#   $(SIMULATE) --top TOP FILE..
SIMULATE = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 --timescale 1ns/1ps

# Netlists run without the cell models' timing. A library file's modules
# give way to a model of the same name in another file.
SIMULATE_NETLIST = $(SIMULATE) -nospecify
SIM_LIBRARY_OPTION = -v
