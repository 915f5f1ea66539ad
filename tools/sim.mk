# SIMULATION
# Four-state runs with the kit's cell models; netlists run without the cells' timing.
SIM_TOOL := poppy
SIM_THREADS ?= 4
SIM_FOUR_STATE = $(SIM_TOOL) sim --threads $(SIM_THREADS)

# Scan runs take the plain event engine, cells included, with no builds in the background.
# On the top's four staggered test clocks the compiled forms were left and entered again
# every few tens of nanoseconds, which ran tens of times slower at points that changed
# from run to run.
SIM_EVENT_ENGINE := env POPPY_OPT=0 POPPY_CELLS=plain
SIM_FOUR_STATE_EVENTS = $(SIM_EVENT_ENGINE) $(SIM_FOUR_STATE) --build-threads $(SIM_THREADS)
SIM_NETLIST_OPTIONS := -nospecify
SIM_TOP_OPTION := --top
SIM_INCLUDE_OPTION := -I

sim-version:
	@$(SIM_TOOL) --version | head -1

.PHONY: sim-version
