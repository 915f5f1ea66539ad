# SCAN SHIFT SIMULATION
# Load, capture and unload through every chain of each level's final netlist, with
# slice k shifting 1.25 ns x k after slice 0 and capture on test_clk0. The final
# netlist carries the clock tree, the test clock muxes and routes, hold buffers and
# ECO cells, which the stitched placement (SCAN_SIM_STAGE=place) does not. Cells run
# untimed, so the phase table shows which tester edge reaches each flop, while the
# latency behind it is measured by flat timing. The clock tree runs in zero time as
# well. A capturing flop that sat more cells behind its test clock port than its
# launching flop plus the cells between them would race, and show as a load mismatch.
SCAN_SIM_DIR ?= $(BUILD_ROOT)/scan_sim
SCAN_SIM_CELLS := $(SCAN_SIM_DIR)/cells.v
SCAN_SIM_CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SIM_MACRO_MODELS := $(sort $(wildcard macros/*.sv))
SCAN_SIM_STAGE ?= final
SCAN_SIM_SLICE_NETLIST ?= $(BUILD_ROOT)/srg_slice/$(SCAN_SIM_STAGE).v
SCAN_SIM_SLICE_CHAINS ?= $(BUILD_ROOT)/srg_slice/scan_chains.txt
SCAN_SIM_TOP_NETLIST ?= $(BUILD_ROOT)/srg/$(SCAN_SIM_STAGE).v
SCAN_SIM_TOP_CHAINS ?= $(BUILD_ROOT)/srg/scan_chains.txt
SCAN_SIM_SEED ?= 1
SCAN_SIM_BAD_CASE := tests/cases/scan_sim_bad_swap.txt
SCAN_SIM_BAD_CLOCKS := tests/cases/scan_sim_bad_clocks.txt

# Shift edges at the flops, in ns after the phase-0 tester edge
SCAN_SIM_PHASE_STEP := 1.25
SCAN_SIM_PHASE_TOLERANCE := 0.125
SCAN_SIM_TABLE = scripts/scan_sim/phase_table.py --step $(SCAN_SIM_PHASE_STEP) --tolerance $(SCAN_SIM_PHASE_TOLERANCE)

# Three parts side by side, one thread each, take about half the time of one whole run.
# Each of the top's parts takes about five minutes on a loaded machine.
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
	$(SCAN_SIM_TABLE) --output $(SCAN_SIM_DIR)/phases.rst \
	  $(foreach part,$(SCAN_SIM_PARTS),srg_slice=$(SCAN_SIM_DIR)/srg_slice/slice.$(part).log srg=$(SCAN_SIM_DIR)/srg/top.$(part).log) \
	  || status=1; \
	exit $$status

# Two bad inputs: the slice's chain list with two neighbouring flops traded, so the
# loaded state must differ, and the top's netlist with test_clk1 and test_clk2 traded
# at its ports, so slices 1 and 2 must each fail on their phase while the others pass.
# Slice 2 then also loads wrong, since the tester changes its scan inputs after its
# early edge.
check-fail-scan-sim: $(SCAN_SIM_CELLS)
	@mkdir -p $(SCAN_SIM_DIR)/bad $(SCAN_SIM_DIR)/bad_clocks
	@scripts/scan_sim/bad_chains.py $(SCAN_SIM_BAD_CASE) $(SCAN_SIM_SLICE_CHAINS) $(SCAN_SIM_DIR)/bad/scan_chains.txt
	@scripts/scan_sim/bad_clocks.py $(SCAN_SIM_BAD_CLOCKS) $(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_DIR)/bad_clocks/netlist.v
	@missed=0; \
	if $(SCAN_SIM_RUN) bad_slice $(SCAN_SIM_DIR)/bad flush --level srg_slice \
	  --netlist $(SCAN_SIM_SLICE_NETLIST) --chains $(SCAN_SIM_DIR)/bad/scan_chains.txt -- \
	  $(call scan_sim_command,$(SCAN_SIM_DIR)/bad,$(SCAN_SIM_SLICE_NETLIST)); then \
	  echo "check-fail-scan-sim: the swapped chain list passed"; missed=1; \
	elif ! grep -q '^SCAN SIM state after' $(SCAN_SIM_DIR)/bad/bad_slice.flush.log; then \
	  echo "check-fail-scan-sim: the swapped chain list failed without a state mismatch"; missed=1; \
	fi; \
	if $(SCAN_SIM_RUN) bad_top $(SCAN_SIM_DIR)/bad_clocks flush --level srg \
	  --netlist $(SCAN_SIM_DIR)/bad_clocks/netlist.v --chains $(SCAN_SIM_TOP_CHAINS) \
	  --slice-netlist $(SCAN_SIM_SLICE_NETLIST) --slice-chains $(SCAN_SIM_SLICE_CHAINS) -- \
	  $(call scan_sim_command,$(SCAN_SIM_DIR)/bad_clocks,$(SCAN_SIM_DIR)/bad_clocks/netlist.v $(SCAN_SIM_SLICE_NETLIST)); then \
	  echo "check-fail-scan-sim: the swapped test clocks passed the simulation"; missed=1; \
	fi; \
	if $(SCAN_SIM_TABLE) --output $(SCAN_SIM_DIR)/bad_clocks/phases.rst srg=$(SCAN_SIM_DIR)/bad_clocks/bad_top.flush.log; then \
	  echo "check-fail-scan-sim: the swapped test clocks passed the phase table"; missed=1; \
	fi; \
	for logic in 'slice 0:pass' 'slice 1:FAIL' 'slice 2:FAIL' 'slice 3:pass' 'top:pass'; do \
	  if ! grep -E -q "^srg +$${logic%:*} +[0-9].*[0-9]\.[0-9]{3} +$${logic#*:} " $(SCAN_SIM_DIR)/bad_clocks/phases.rst; then \
	    echo "check-fail-scan-sim: $${logic%:*} was expected to $${logic#*:} on its phase"; missed=1; \
	  fi; \
	done; \
	if [ $$missed -ne 0 ]; then exit 1; fi; \
	echo "check-fail-scan-sim: failed as expected"

.PHONY: scan-sim check-fail-scan-sim
