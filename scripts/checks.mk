# OWN LAYOUT CHECKS
# Inputs default to the flow's files. Sign-off's copies in its output folder
# (layout/final.v, parasitics/SS.spef and FF.spef) can stand in.
CHECK_DIR ?= $(BUILD_ROOT)/checks
CHECK_THREADS ?= 4

# FLAT TIMING
FLAT_TOP_NETLIST ?= $(BUILD_ROOT)/srg/final.v
FLAT_SLICE_NETLIST ?= $(BUILD_ROOT)/srg_slice/final.v
FLAT_TOP_SPEF_SLOW ?= $(BUILD_ROOT)/srg/srg_slow.spef
FLAT_TOP_SPEF_FAST ?= $(BUILD_ROOT)/srg/srg_fast.spef
FLAT_SLICE_SPEF_SLOW ?= $(BUILD_ROOT)/srg_slice/srg_slice_slow.spef
FLAT_SLICE_SPEF_FAST ?= $(BUILD_ROOT)/srg_slice/srg_slice_fast.spef
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= slow fast

# Slice k shifts k steps after slice 0, within a tenth of a step
SHIFT_PHASE_STEP_PS := 1250
SHIFT_PHASE_TOLERANCE_PCT := 10
SCAN_FLOP_CELLS := SDF*

# $(call flat_timing,MODE,CORNER,SDC,OUTPUT_DIR)
flat_timing = env MODE=$(1) CORNER=$(2) SDC=$(3) CHECK_DIR=$(4) TOP=srg SLICE=srg_slice \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  TOP_SPEF=$(if $(filter slow,$(2)),$(FLAT_TOP_SPEF_SLOW),$(FLAT_TOP_SPEF_FAST)) \
  SLICE_SPEF=$(if $(filter slow,$(2)),$(FLAT_SLICE_SPEF_SLOW),$(FLAT_SLICE_SPEF_FAST)) \
  ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) CHECK_THREADS=$(CHECK_THREADS) \
  PHASE_STEP_PS=$(SHIFT_PHASE_STEP_PS) PHASE_TOLERANCE_PCT=$(SHIFT_PHASE_TOLERANCE_PCT) \
  SCAN_FLOPS='$(SCAN_FLOP_CELLS)' \
  $(RUN_CHECK) scripts/flat_timing.tcl > $(4)/flat_timing_$(1)_$(2).log 2>&1

# Every mode and corner runs, and the target fails at the end if any failed.
flat-timing:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(call flat_timing,$(mode),$(corner),constraints/srg_$(mode).sdc,$(CHECK_DIR)) || status=1; \
	  grep -E '^(PASS|FAIL|NOTE|Error|flat timing)' $(CHECK_DIR)/flat_timing_$(mode)_$(corner).log || echo "FAIL flat timing $(mode) $(corner): no verdict"; )) \
	exit $$status

# One case raises the core clock's uncertainty, so setup and hold must fail.
# The other delays the third test clock, so slice 2 must leave its phase.
FLAT_TIMING_BAD_SLACK := tests/cases/flat_timing_bad_uncertainty.sdc
FLAT_TIMING_BAD_PHASE := tests/cases/flat_timing_bad_phase.sdc
check-fail-flat-timing:
	@mkdir -p $(CHECK_DIR)/bad
	@missed=0; \
	if $(call flat_timing,func,slow,$(FLAT_TIMING_BAD_SLACK),$(CHECK_DIR)/bad); then \
	  echo "check-fail-flat-timing: the raised uncertainty passed"; missed=1; \
	fi; \
	for check in setup hold; do \
	  if ! grep -q "^FAIL $$check:" $(CHECK_DIR)/bad/flat_timing_func_slow.log; then \
	    echo "check-fail-flat-timing: no $$check failure with the raised uncertainty"; missed=1; \
	  fi; \
	done; \
	if $(call flat_timing,shift,slow,$(FLAT_TIMING_BAD_PHASE),$(CHECK_DIR)/bad); then \
	  echo "check-fail-flat-timing: the late test clock passed"; missed=1; \
	fi; \
	if ! grep -q '^FAIL phase u_slice2:' $(CHECK_DIR)/bad/flat_timing_shift_slow.log; then \
	  echo "check-fail-flat-timing: slice 2 kept its phase behind the late test clock"; missed=1; \
	fi; \
	grep -hE '^(FAIL|Error)' $(CHECK_DIR)/bad/flat_timing_func_slow.log $(CHECK_DIR)/bad/flat_timing_shift_slow.log || true; \
	if [ $$missed -ne 0 ]; then exit 1; fi; \
	echo "check-fail-flat-timing: failed as expected"

# LAYOUT TARGETS
TARGETS_SLICE_DEF ?= $(BUILD_ROOT)/srg_slice/final.def
TARGETS_TOP_DEF ?= $(BUILD_ROOT)/srg/final.def
TARGETS_SLICE_LEF ?= $(BUILD_ROOT)/srg_slice/srg_slice.lef
# Timing repair names the buffers that it inserts for hold
HOLD_BUFFER_CELLS := hold*
HOLD_BUFFER_AREA_LIMIT_PCT := 7
SLVT_SHARE_LIMIT_PCT := 32
SLICE_UTILIZATION_PCT := 63
UTILIZATION_BAND_PCT := 3

# $(call layout_targets,LEVEL,DEF,SLICE_LEF,UTILIZATION_TARGET,OUTPUT_DIR)
layout_targets = env LEVEL=$(1) DEF=$(2) SLICE_LEF=$(3) UTILIZATION_TARGET_PCT=$(4) CHECK_DIR=$(5) \
  SETTINGS=flow/$(1)/settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) HOLD_BUFFERS='$(HOLD_BUFFER_CELLS)' \
  HOLD_BUFFER_AREA_LIMIT_PCT=$(HOLD_BUFFER_AREA_LIMIT_PCT) SLVT_SHARE_LIMIT_PCT=$(SLVT_SHARE_LIMIT_PCT) \
  UTILIZATION_BAND_PCT=$(UTILIZATION_BAND_PCT) \
  $(RUN_CHECK) scripts/check_targets.tcl > $(5)/targets_$(1).log 2>&1

# Utilization has a target in the slice only; the top's is reported.
check-targets:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call layout_targets,srg_slice,$(TARGETS_SLICE_DEF),,$(SLICE_UTILIZATION_PCT),$(CHECK_DIR)) || status=1; \
	grep -E '^(targets|PASS|FAIL|NOTE|Error)' $(CHECK_DIR)/targets_srg_slice.log || echo "FAIL targets srg_slice: no verdict"; \
	$(call layout_targets,srg,$(TARGETS_TOP_DEF),$(TARGETS_SLICE_LEF),,$(CHECK_DIR)) || status=1; \
	grep -E '^(targets|PASS|FAIL|NOTE|Error)' $(CHECK_DIR)/targets_srg.log || echo "FAIL targets srg: no verdict"; \
	exit $$status

# A small slice layout with too many hold buffers, too much SLVT and too few cells
TARGETS_BAD_DEF := tests/cases/targets_bad/srg_slice.def
check-fail-targets:
	@mkdir -p $(CHECK_DIR)/bad
	@missed=0; \
	if $(call layout_targets,srg_slice,$(TARGETS_BAD_DEF),,$(SLICE_UTILIZATION_PCT),$(CHECK_DIR)/bad); then \
	  echo "check-fail-targets: the bad layout passed"; missed=1; \
	fi; \
	for check in hold_buffer_area slvt_share utilization; do \
	  if ! grep -q "^FAIL $$check:" $(CHECK_DIR)/bad/targets_srg_slice.log; then \
	    echo "check-fail-targets: the bad layout did not fail $$check"; missed=1; \
	  fi; \
	done; \
	grep -E '^(PASS|FAIL|Error)' $(CHECK_DIR)/bad/targets_srg_slice.log || true; \
	if [ $$missed -ne 0 ]; then exit 1; fi; \
	echo "check-fail-targets: failed as expected"

# THRESHOLD VOLTAGE BY STAGE
# Cells of each threshold voltage at every stage that the level's build
# folder holds, and the SLVT cells that each stage adds, by kind
VT_STAGES_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS) $(filter %.lef,$(SLICE_VIEWS))
vt-stages:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/vt_stages.py $(LEVEL_DIR) $(addprefix --lef ,$(VT_STAGES_LEFS)) \
	  --additions $(CHECK_DIR)/$(LEVEL)_slvt_additions.tsv | tee $(CHECK_DIR)/$(LEVEL)_vt_stages.txt

.PHONY: flat-timing check-fail-flat-timing check-targets check-fail-targets vt-stages
