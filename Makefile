SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place-all

include tools/tools.mk

# LEVELS AND FOLDERS
LEVEL ?= srg_slice
BUILD_ROOT ?= build
LEVEL_DIR := $(BUILD_ROOT)/$(LEVEL)
SLICE_DIR := $(BUILD_ROOT)/srg_slice

# Pinned so that every run repeats exactly
THREADS := 8

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_NAMES := fakeram_256x64 fakeram7_128x64 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(ASAP7_LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# SOURCES
RTL_FILES ?= rtl/srg_pkg.sv $(filter-out rtl/srg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/$(LEVEL)_flow.sdc

# SYNTHESIS SETTINGS
# Vt mix by library list; the share of SLVT cells is measured after synthesis.
SYNTH_VT := RVT LVT SLVT
# Platform cells that crowd the routing, barred everywhere
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
# Flops without a scan twin, latches, scan flops and clock gates, barred in synthesis only
SYNTH_DONT_USE := SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_PARAMETERS ?=
ifeq ($(LEVEL),srg)
SYNTH_BLACKBOX := srg_slice
SLICE_VIEWS := $(SLICE_DIR)/srg_slice.lef $(SLICE_DIR)/srg_slice_slow.lib
else
SYNTH_BLACKBOX :=
SLICE_VIEWS :=
endif
SYNTH_LIBS := $(MACRO_LIBS) $(filter %.lib,$(wildcard $(SLICE_VIEWS)))

export LEVEL LEVEL_DIR SLICE_DIR THREADS PLATFORM_DIR ASAP7_LIB_DIR FLOW_SDC RTL_FILES
export SYNTH_VT DONT_USE SYNTH_DONT_USE SYNTH_PARAMETERS SYNTH_BLACKBOX SYNTH_EFFORT
export MACRO_LEFS
export MACRO_LIBS := $(SYNTH_LIBS)

# STAGE RUNNER
# A stage runs again only when the content of its inputs or settings changes.
# Its stamp holds the sha256 of both and is written after the stage succeeds.
define run_stage
	@mkdir -p $(LEVEL_DIR)
	@digest=$$( { echo "$(LEVEL) $(THREADS) $(SYNTH_VT) $(DONT_USE) $(SYNTH_DONT_USE) $(SYNTH_PARAMETERS) $(SYNTH_EFFORT)"; \
	  sha256sum $(2) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(LEVEL_DIR)/$(1).sha256 2>/dev/null)" = "$$digest" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	  rm -f $(LEVEL_DIR)/$(1).sha256; \
	  echo "$(LEVEL) $(1): running, log in $(LEVEL_DIR)/$(1).log"; \
	  /usr/bin/time -f "$(1) %e s %M KiB" -o $(LEVEL_DIR)/$(1).time $(3) > $(LEVEL_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(LEVEL_DIR)/$(1).log; exit 1; }; \
	  cat $(LEVEL_DIR)/$(1).time; \
	  echo $$digest > $(LEVEL_DIR)/$(1).sha256; \
	fi
endef

LEVEL_SETTINGS := flow/setup.tcl flow/$(LEVEL)/settings.tcl

# STAGES
synth: $(SLICE_VIEWS)
	$(call run_stage,synth,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl $(SYNTH_LIBS),$(RUN_SYNTH))

floorplan: synth
	$(call run_stage,floorplan,$(LEVEL_DIR)/synth.v $(FLOW_SDC) $(LEVEL_SETTINGS) flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl $(SLICE_VIEWS),$(RUN_LAYOUT) flow/floorplan.tcl)
	$(call run_stage,grid,$(LEVEL_DIR)/floorplan.odb $(LEVEL_SETTINGS) flow/grid.tcl flow/$(LEVEL)/grid.tcl,$(RUN_LAYOUT) flow/grid.tcl)

place: floorplan
	$(call run_stage,place,$(LEVEL_DIR)/grid.odb $(FLOW_SDC) $(LEVEL_SETTINGS) flow/place.tcl flow/scan.tcl,$(RUN_LAYOUT) flow/place.tcl)

picture: place
	$(call run_stage,picture,$(LEVEL_DIR)/place.def flow/picture.tcl,$(RUN_OPENROAD) flow/picture.tcl)

# Views of the placed slice for the top, one session per corner
abstract: place
	$(call run_stage,abstract_slow,$(LEVEL_DIR)/place.odb $(FLOW_SDC) flow/setup.tcl flow/abstract.tcl,env CORNER=slow $(RUN_LAYOUT) flow/abstract.tcl)
	$(call run_stage,abstract_fast,$(LEVEL_DIR)/place.odb $(FLOW_SDC) flow/setup.tcl flow/abstract.tcl,env CORNER=fast $(RUN_LAYOUT) flow/abstract.tcl)
	$(call run_stage,abstract_typical,$(LEVEL_DIR)/place.odb $(FLOW_SDC) flow/setup.tcl flow/abstract.tcl,env CORNER=typical $(RUN_LAYOUT) flow/abstract.tcl)

$(SLICE_DIR)/srg_slice.lef $(SLICE_DIR)/srg_slice_slow.lib:
	$(MAKE) LEVEL=srg_slice abstract

# The checks always run. A constraint that matches nothing shows only as a
# warning in the stage logs, so those are searched too.
checks: place
	@mkdir -p $(LEVEL_DIR)
	$(RUN_LAYOUT) flow/checks.tcl > $(LEVEL_DIR)/checks.log 2>&1 || { grep FAIL $(LEVEL_DIR)/checks.log; exit 1; }
	@if grep -E -h "$(UNMATCHED_CONSTRAINTS)" $(LEVEL_DIR)/floorplan.log $(LEVEL_DIR)/place.log $(LEVEL_DIR)/checks.log; then \
	  echo "$(LEVEL): a constraint matches nothing"; exit 1; fi
	@grep -h "passed" $(LEVEL_DIR)/checks.log

# LATER STAGES AND OWN CHECKS
include flow/backend.mk
include tools/sim.mk
include scripts/scan_sim/scan_sim.mk
include scripts/reset_sim/reset_sim.mk

# BOTH LEVELS
place-all:
	$(MAKE) LEVEL=srg_slice place abstract picture
	$(MAKE) LEVEL=srg place picture

synth-all:
	$(MAKE) LEVEL=srg_slice synth
	$(MAKE) LEVEL=srg synth

# Both levels are placed before either is judged, so that one report covers both.
ci-flow:
	$(MAKE) LEVEL=srg_slice place abstract
	$(MAKE) LEVEL=srg place
	@status=0; \
	$(MAKE) LEVEL=srg_slice checks || status=1; \
	$(MAKE) LEVEL=srg checks || status=1; \
	exit $$status

# FLOORPLAN AND SCAN CHECK
floorplan-check: place
	env LEVEL=$(LEVEL) PLACED_DEF=$(LEVEL_DIR)/place.def SCAN_CHAINS=$(LEVEL_DIR)/scan_chains.txt \
	  SETTINGS=flow/$(LEVEL)/settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(SLICE_DIR)/srg_slice.lef \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
# Every step runs, and the target fails at the end if any of them failed.
ci:
	@status=0; \
	for level in srg_slice srg; do \
	  signoff run signoff/$$level.toml --only lock,design,bench || status=1; \
	done; \
	$(MAKE) ci-flow || status=1; \
	for level in srg_slice srg; do \
	  signoff run signoff/$$level.toml --early $(BUILD_ROOT)/$$level/place.def || status=1; \
	  $(MAKE) LEVEL=$$level floorplan-check || status=1; \
	done; \
	scripts/check_floorplan_case.sh || status=1; \
	exit $$status

clean-level:
	rm -rf $(LEVEL_DIR)

.PHONY: synth floorplan place picture abstract checks place-all synth-all ci-flow floorplan-check ci clean-level
