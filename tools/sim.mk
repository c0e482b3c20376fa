# Simulator command lines

# The simulator compiles and runs in one call. {files} is a file list and
# {top} the bench module; plusargs follow the command.
SIM_THREADS ?= 2
SIM_RUN = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps -f {files} --top {top}

# Gate-level runs start from X and leave out the cells' timing
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify
