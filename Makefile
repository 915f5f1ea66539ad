SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := final-all

include tools/tools.mk

# LEVELS AND FOLDERS
LEVEL ?= srg_slice
BUILD_ROOT ?= build
LEVEL_DIR := $(BUILD_ROOT)/$(LEVEL)
SLICE_DIR := $(BUILD_ROOT)/srg_slice
LEVELS := srg_slice srg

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
FLOW_SDC := constraints/$(LEVEL)_flow.sdc

# SLICE VIEWS
# The top reads the routed slice: its abstract, its timing view per corner,
# its mean register latency and, for the merge, its GDS.
ifeq ($(LEVEL),srg)
SLICE_VIEWS := $(SLICE_DIR)/srg_slice.lef $(foreach corner,slow fast typical,$(SLICE_DIR)/srg_slice_$(corner).lib)
SLICE_LATENCY := $(SLICE_DIR)/srg_slice_slow_latency.txt
SLICE_LAYOUT := $(SLICE_DIR)/final.gds
SLICE_BUILD := slice-views
SLICE_GDS_BUILD := slice-gds
else
SLICE_VIEWS :=
SLICE_LATENCY :=
SLICE_LAYOUT :=
SLICE_BUILD :=
SLICE_GDS_BUILD :=
endif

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
else
SYNTH_BLACKBOX :=
endif
# Port budgets count from the mean clock arrival, so the tree's delay cancels
# at the ports. Synthesis of the top times its clocks as ideal for that
# reason. The slice keeps the netlist with which it was signed off.
ifeq ($(LEVEL),srg)
SYNTH_IDEAL_CLOCKS := 1
else
SYNTH_IDEAL_CLOCKS := 0
endif
SYNTH_LIBS := $(MACRO_LIBS) $(filter %_slow.lib,$(SLICE_VIEWS))

export LEVEL LEVEL_DIR SLICE_DIR THREADS PLATFORM_DIR ASAP7_LIB_DIR FLOW_SDC RTL_FILES
export SYNTH_VT DONT_USE SYNTH_DONT_USE SYNTH_PARAMETERS SYNTH_BLACKBOX SYNTH_EFFORT SYNTH_IDEAL_CLOCKS
export MACRO_LEFS
export MACRO_LIBS := $(SYNTH_LIBS)

# STAGE RUNNER
# A stage runs again only when the content of its inputs or settings changes.
# Its stamp holds the sha256 of both and is written after the stage succeeds.
define run_stage
	@mkdir -p $(LEVEL_DIR)
	@digest=$$( { echo "$(LEVEL) $(THREADS) $(SYNTH_VT) $(DONT_USE) $(SYNTH_DONT_USE) $(SYNTH_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_IDEAL_CLOCKS)"; \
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

LEVEL_SETTINGS := flow/setup.tcl flow/$(LEVEL)/settings.tcl $(LAYOUT_PROCS)

# STAGES TO PLACEMENT
synth: $(SLICE_BUILD)
	$(call run_stage,synth,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl $(SYNTH_LIBS),$(RUN_SYNTH))

floorplan: synth
	$(call run_stage,floorplan,$(LEVEL_DIR)/synth.v $(FLOW_SDC) $(LEVEL_SETTINGS) flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl $(SLICE_VIEWS),$(RUN_LAYOUT) flow/floorplan.tcl)
	$(call run_stage,grid,$(LEVEL_DIR)/floorplan.odb $(LEVEL_SETTINGS) flow/grid.tcl flow/$(LEVEL)/grid.tcl,$(RUN_LAYOUT) flow/grid.tcl)

place: floorplan
	$(call run_stage,place,$(LEVEL_DIR)/grid.odb $(FLOW_SDC) $(LEVEL_SETTINGS) flow/place.tcl flow/scan.tcl,$(RUN_LAYOUT) flow/place.tcl)

# The slice is taken through its views whenever the top needs them. Its
# stages are stamped, so an unchanged slice costs only the digests.
slice-views:
	$(MAKE) LEVEL=srg_slice views

slice-gds:
	$(MAKE) LEVEL=srg_slice gds

# CLOCK TREE, ROUTING, FINISH AND VIEWS
include flow/backend.mk

# OWN SIMULATIONS AND LAYOUT CHECKS
include tools/sim.mk
include scripts/scan_sim/scan_sim.mk
include scripts/reset_sim/reset_sim.mk
include tools/checks.mk
include scripts/checks.mk

# PICTURE
# The latest layout of the level, with the supply nets hidden
PICTURE_STAGES := place cts groute route final
picture:
	@def=""; for stage in $(PICTURE_STAGES); do \
	  [ -f $(LEVEL_DIR)/$$stage.def ] && def=$(LEVEL_DIR)/$$stage.def; done; \
	[ -n "$$def" ] || { echo "$(LEVEL): no layout to draw"; exit 1; }; \
	echo "$(LEVEL) picture of $$def"; \
	env PICTURE_DEF=$$def $(RUN_OPENROAD) flow/picture.tcl > $(LEVEL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LEVEL_DIR)/picture.log; exit 1; }

# FLOW CHECKS
# The checks judge the last stage that the level reached. A stage counts as
# reached while its stamp is at least as new as that of the stage before it.
# Global routing has no make stage of its own, and its figures serve as its
# stamp. A constraint that matches nothing shows only as a warning in the
# stage logs, so those are searched too.
FLOW_STAGES := place.sha256 cts.sha256 groute_figures.txt route.sha256 eco.sha256 eco2.sha256 eco3.sha256 finish.sha256
checks:
	@mkdir -p $(LEVEL_DIR)
	@reached=""; previous=""; \
	for file in $(FLOW_STAGES); do \
	  stamp=$(LEVEL_DIR)/$$file; stage=$${file%%[._]*}; \
	  [ -f $$stamp ] || break; \
	  [ -z "$$previous" ] || [ ! $$stamp -ot $$previous ] || break; \
	  reached=$$stage; previous=$$stamp; \
	done; \
	[ -n "$$reached" ] || { echo "$(LEVEL): the flow did not reach placement"; exit 1; }; \
	echo "$(LEVEL): checking the $$reached stage"; \
	env REACHED=$$reached $(RUN_LAYOUT) flow/checks.tcl > $(LEVEL_DIR)/checks.log 2>&1 \
	  || { grep -h FAIL $(LEVEL_DIR)/checks.log; exit 1; }
	@if grep -E -h "$(UNMATCHED_CONSTRAINTS)" $(LEVEL_DIR)/*.log; then \
	  echo "$(LEVEL): a constraint matches nothing"; exit 1; fi
	@grep -h "passed" $(LEVEL_DIR)/checks.log

# BOTH LEVELS
synth-all:
	$(MAKE) LEVEL=srg_slice synth
	$(MAKE) LEVEL=srg synth

place-all:
	$(MAKE) LEVEL=srg_slice place picture
	$(MAKE) LEVEL=srg place picture

final-all:
	$(MAKE) LEVEL=srg_slice gds views picture
	$(MAKE) LEVEL=srg gds views picture

# Both levels must reach their GDS and views, the slice first since the top
# reads its views. The checks then judge the last stage that each level
# reached, both before the target fails, so that one report covers both.
ci-flow:
	@status=0; \
	$(MAKE) LEVEL=srg_slice gds views || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) LEVEL=srg gds views || { echo "srg: the flow stopped before its GDS and views"; status=1; }; \
	fi; \
	$(MAKE) LEVEL=srg_slice checks || status=1; \
	$(MAKE) LEVEL=srg checks || status=1; \
	exit $$status

# FLOORPLAN AND SCAN CHECK
floorplan-check:
	env LEVEL=$(LEVEL) PLACED_DEF=$(LEVEL_DIR)/place.def SCAN_CHAINS=$(LEVEL_DIR)/scan_chains.txt \
	  SETTINGS=flow/$(LEVEL)/settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(SLICE_DIR)/srg_slice.lef \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl

# The flow's slack judgement on a stage's figures with one test-mode hold miss
check-fail-flow-slack:
	tclsh scripts/check_flow_slack_case.tcl

# EQUIVALENCE
# The last netlist that the flow wrote for the level against its RTL
include tools/equivalence.mk

# A level whose proof fails or ends undecided fails the target unless
# signoff/pending lists it as equivalence_<level>, with its verdict.
equivalence-all:
	@status=0; \
	for level in $(LEVELS); do \
	  if ! $(MAKE) LEVEL=$$level equivalence; then \
	    if grep -q "^equivalence_$$level " signoff/pending 2>/dev/null; then \
	      echo "$$level equivalence: not proved, listed in signoff/pending as equivalence_$$level"; \
	    else \
	      status=1; \
	    fi; \
	  fi; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# Every step runs, and the target fails at the end if any of them failed.
# Each sign-off run writes into its own folder. Coverage runs from the RTL
# freeze on. The top's equivalence proof must also refuse a faulted netlist.
CI_SIGNOFF_DIR := $(BUILD_ROOT)/signoff-ci
ci:
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_SIGNOFF_DIR)/$$level || status=1; \
	done; \
	$(MAKE) ci-flow || status=1; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD_ROOT)/$$level/place.def -j 4 --out $(CI_SIGNOFF_DIR)/$$level-early || status=1; \
	  $(MAKE) LEVEL=$$level floorplan-check || status=1; \
	done; \
	scripts/check_floorplan_case.sh || status=1; \
	$(MAKE) check-fail-flow-slack || status=1; \
	$(MAKE) equivalence-all || status=1; \
	$(MAKE) LEVEL=srg equivalence-fault || status=1; \
	$(MAKE) reset-sim || status=1; \
	exit $$status

# SIGN-OFF
# Every level from a clean checkout through its last stage, the sign-off command at each level
# (the slice first) with its shift-power variant, then the project's own checks. Failures here
# are the next work. The sign-off command reads each level's netlist, DEF and GDS, and the
# top reads the slice's abstract, timing views and GDS. All of them come from one run of the
# flow, so the command runs only once both levels have reached their GDS and views. Each whole
# run adds its figures to runs/signoff.csv. The shift-power variant runs only its drop check,
# which has no figure to record, and recording fails such a run.
signoff:
	@status=0; \
	$(MAKE) ci-flow || { echo "signoff: the flow did not finish, so no sign-off run"; exit 1; }; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --record -j 8 --out $(BUILD_ROOT)/signoff/$$level || status=1; \
	  signoff run signoff/$$level.toml -D variant=shift --only ir -j 8 --out $(BUILD_ROOT)/signoff/$$level-shift || status=1; \
	done; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) flat-timing || status=1; \
	for level in $(LEVELS); do \
	  $(MAKE) LEVEL=$$level check-targets || status=1; \
	done; \
	exit $$status

# HAND-OFF
# Views of both levels for chip integration, and their read-back
include scripts/handoff.mk

clean-level:
	rm -rf $(LEVEL_DIR)

.PHONY: synth floorplan place slice-views slice-gds picture checks synth-all place-all final-all ci-flow
.PHONY: floorplan-check check-fail-flow-slack equivalence-all ci signoff clean-level
