# SCAN SHIFT SIMULATION
# Load, capture and unload through every chain of each level's stitched netlist, with
# slice k shifting 1.25 ns x k after slice 0 and capture on test_clk0.
SCAN_SIM_DIR ?= $(BUILD_ROOT)/scan_sim
SCAN_SIM_CELLS := $(SCAN_SIM_DIR)/cells.v
SCAN_SIM_CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SIM_MACRO_MODELS := $(sort $(wildcard macros/*.sv))
SCAN_SIM_SLICE_NETLIST ?= $(BUILD_ROOT)/srg_slice/place.v
SCAN_SIM_SLICE_CHAINS ?= $(BUILD_ROOT)/srg_slice/scan_chains.txt
SCAN_SIM_TOP_NETLIST ?= $(BUILD_ROOT)/srg/place.v
SCAN_SIM_TOP_CHAINS ?= $(BUILD_ROOT)/srg/scan_chains.txt
SCAN_SIM_SEED ?= 1
SCAN_SIM_BAD_CASE := tests/cases/scan_sim_bad_swap.txt

# Three parts side by side, one thread each, take about half the time of one whole run.
# Each of the top's parts takes about four minutes on a loaded machine.
SCAN_SIM_PARTS ?= flush capture_at_0 capture_at_2
SCAN_SIM_TIMEOUT ?= 3600
export SCAN_SIM_TIMEOUT
scan-sim check-fail-scan-sim: SIM_THREADS = 1

SCAN_SIM_RUN = scripts/scan_sim/run_level.sh
# $(call scan_sim_command,WORK_DIR,NETLISTS)
scan_sim_command = $(SIM_FOUR_STATE_EVENTS) $(SIM_NETLIST_OPTIONS) $(SIM_INCLUDE_OPTION) $(1) \
  $(SIM_TOP_OPTION) scan_sim_tb scripts/scan_sim/scan_sim_tb.sv $(2) \
  $(SCAN_SIM_MACRO_MODELS) $(SCAN_SIM_CELLS) +seed=$(SCAN_SIM_SEED)

$(SCAN_SIM_CELLS): scripts/scan_sim/cell_models.sh
	scripts/scan_sim/cell_models.sh $(SCAN_SIM_CELL_MODEL_DIR) $@

scan-sim: $(SCAN_SIM_CELLS)
	@status=0; \
	$(SCAN_SIM_RUN) slice $(SCAN_SIM_DIR)/srg_slice "$(SCAN_SIM_PARTS)" --level srg_slice \
	  --netlist $(SCAN_SIM_SLICE_NETLIST) --chains $(SCAN_SIM_SLICE_CHAINS) -- \
	  $(call scan_sim_command,$(SCAN_SIM_DIR)/srg_slice,$(SCAN_SIM_SLICE_NETLIST)) || status=1; \
	$(SCAN_SIM_RUN) top $(SCAN_SIM_DIR)/srg "$(SCAN_SIM_PARTS)" --level srg \
	  --netlist $(SCAN_SIM_TOP_NETLIST) --chains $(SCAN_SIM_TOP_CHAINS) \
	  --slice-netlist $(SCAN_SIM_SLICE_NETLIST) --slice-chains $(SCAN_SIM_SLICE_CHAINS) -- \
	  $(call scan_sim_command,$(SCAN_SIM_DIR)/srg,$(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_SLICE_NETLIST)) || status=1; \
	exit $$status

# The slice's chain list with two neighbouring flops traded, so the loaded state must differ.
check-fail-scan-sim: $(SCAN_SIM_CELLS)
	@mkdir -p $(SCAN_SIM_DIR)/bad
	@scripts/scan_sim/bad_chains.py $(SCAN_SIM_BAD_CASE) $(SCAN_SIM_SLICE_CHAINS) $(SCAN_SIM_DIR)/bad/scan_chains.txt
	@if $(SCAN_SIM_RUN) bad_slice $(SCAN_SIM_DIR)/bad flush --level srg_slice \
	  --netlist $(SCAN_SIM_SLICE_NETLIST) --chains $(SCAN_SIM_DIR)/bad/scan_chains.txt -- \
	  $(call scan_sim_command,$(SCAN_SIM_DIR)/bad,$(SCAN_SIM_SLICE_NETLIST)); then \
	  echo "check-fail-scan-sim: the swapped chain list passed"; exit 1; \
	fi; \
	if ! grep -q '^SCAN SIM state after' $(SCAN_SIM_DIR)/bad/bad_slice.flush.log; then \
	  echo "check-fail-scan-sim: the run failed without a state mismatch"; exit 1; \
	fi; \
	echo "check-fail-scan-sim: failed as expected"

.PHONY: scan-sim check-fail-scan-sim
