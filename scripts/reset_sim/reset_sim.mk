# FOUR-STATE RESET SIMULATION
# Every control output must be 0 or 1 in every cycle from a few cycles after the reset
# synchronizers release, through the initialization sweep, on the RTL and on each
# level's synthesized netlist. Memories and registers start unknown.
RESET_SIM_DIR ?= $(BUILD_ROOT)/reset_sim
RESET_SIM_CELLS := $(RESET_SIM_DIR)/cells.v
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_RTL_FILES := rtl/srg_pkg.sv $(filter-out rtl/srg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MACRO_MODELS := $(sort $(wildcard macros/*.sv))
RESET_SIM_SLICE_NETLIST ?= $(BUILD_ROOT)/srg_slice/synth.v
RESET_SIM_TOP_NETLIST ?= $(BUILD_ROOT)/srg/synth.v
RESET_SIM_BAD_UNIT := tests/cases/reset_sim_bad_srg_slice_init.sv

RESET_SIM_RUN = scripts/reset_sim/run_case.sh
RESET_SIM_SLICE = $(SIM_FOUR_STATE) $(SIM_TOP_OPTION) reset_sim_slice_tb scripts/reset_sim/reset_sim_slice_tb.sv
RESET_SIM_TOP = $(SIM_FOUR_STATE) $(SIM_TOP_OPTION) reset_sim_tb scripts/reset_sim/reset_sim_tb.sv

$(RESET_SIM_CELLS): scripts/scan_sim/cell_models.sh
	scripts/scan_sim/cell_models.sh $(CELL_MODEL_DIR) $@

reset-sim: $(RESET_SIM_CELLS)
	@status=0; \
	$(RESET_SIM_RUN) slice_rtl $(RESET_SIM_DIR) $(RESET_SIM_SLICE) \
	  $(SIM_RTL_FILES) $(SIM_MACRO_MODELS) $(RESET_SIM_CELLS) || status=1; \
	$(RESET_SIM_RUN) top_rtl $(RESET_SIM_DIR) $(RESET_SIM_TOP) \
	  $(SIM_RTL_FILES) $(SIM_MACRO_MODELS) $(RESET_SIM_CELLS) || status=1; \
	$(RESET_SIM_RUN) slice_netlist $(RESET_SIM_DIR) $(RESET_SIM_SLICE) $(SIM_NETLIST_OPTIONS) \
	  $(RESET_SIM_SLICE_NETLIST) $(SIM_MACRO_MODELS) $(RESET_SIM_CELLS) || status=1; \
	$(RESET_SIM_RUN) top_netlist $(RESET_SIM_DIR) $(RESET_SIM_TOP) $(SIM_NETLIST_OPTIONS) \
	  $(RESET_SIM_TOP_NETLIST) $(RESET_SIM_SLICE_NETLIST) $(SIM_MACRO_MODELS) $(RESET_SIM_CELLS) || status=1; \
	exit $$status

# The slice's initialization unit is replaced by a copy whose busy flag has no reset,
# so cfg_init_ready must be reported unknown.
check-fail-reset-sim: $(RESET_SIM_CELLS)
	@if $(RESET_SIM_RUN) bad_slice_rtl $(RESET_SIM_DIR) $(RESET_SIM_SLICE) \
	  $(filter-out rtl/srg_slice_init.sv,$(SIM_RTL_FILES)) $(RESET_SIM_BAD_UNIT) \
	  $(SIM_MACRO_MODELS) $(RESET_SIM_CELLS); then \
	  echo "check-fail-reset-sim: the bad unit passed"; exit 1; \
	fi; \
	if ! grep -q '^RESET SIM X cfg_init_ready' $(RESET_SIM_DIR)/bad_slice_rtl.log; then \
	  echo "check-fail-reset-sim: the run failed without naming cfg_init_ready"; exit 1; \
	fi; \
	echo "check-fail-reset-sim: failed as expected"

.PHONY: reset-sim check-fail-reset-sim
