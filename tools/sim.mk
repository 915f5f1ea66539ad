# SIMULATION
# Four-state runs with the kit's cell models; netlists run without the cells' timing.
SIM_TOOL := poppy
SIM_THREADS ?= 4
SIM_FOUR_STATE = $(SIM_TOOL) sim --threads $(SIM_THREADS)
SIM_NETLIST_OPTIONS := -nospecify
SIM_TOP_OPTION := --top
SIM_INCLUDE_OPTION := -I

sim-version:
	@$(SIM_TOOL) --version | head -1

.PHONY: sim-version
