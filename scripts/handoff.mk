# HAND-OFF VIEWS
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_CHECK_DIR ?= $(CHECK_DIR)/handoff
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow fast typical

# Both levels are taken through their GDS and views first, the slice before
# the top, so that every view comes from the same build.
handoff:
	$(MAKE) LEVEL=srg_slice gds views
	$(MAKE) LEVEL=srg gds views
	$(MAKE) handoff-copy
	$(MAKE) handoff-readback

# Each level's folder is emptied first, so that no view of an earlier
# build stays behind.
handoff-copy:
	@for level in $(LEVELS); do \
	  source=$(BUILD_ROOT)/$$level; target=$(HANDOFF_DIR)/$$level; \
	  rm -rf $$target; mkdir -p $$target; \
	  cp $$source/final.gds $$target/$$level.gds; \
	  cp $$source/final.v $$target/$$level.v; \
	  cp $$source/$$level.lef $$target/$$level.lef; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $$source/$${level}_$$corner.lib $$source/$${level}_$$corner.spef $$target/; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    cp constraints/$${level}_$$mode.sdc $$target/; \
	  done; \
	  (cd $$target && sha256sum * > SHA256SUMS); \
	  echo "$$level: $$(ls $$target | wc -l) files in $$target"; \
	done

# READ-BACK
# The top is timed from its handed-off netlist, SPEF and SDC with the
# slice's LEF and Liberty, against sign-off's run on the same build. Each
# mode and corner takes a session of its own, as in sign-off, so that the
# port budgets count from the register that sign-off takes at that corner.
# The mission mode's sessions also check the top's LEF and Liberty against
# its netlist.
HANDOFF_SIGNOFF_DIR ?= $(BUILD_ROOT)/signoff/srg
# Both read the same extraction, netlist and SDC, so the figures should
# agree. One picosecond allows for rounding and stays under the smallest
# sign-off margin (6.7 ps) and under the 16 ps by which the slice's fast
# view given as its slow one moved the paths at the slices.
HANDOFF_TOLERANCE_PS := 1.0

# $(call handoff_readback,MODE,CORNER,SLICE_VIEWS,OUTPUT_DIR)
handoff_readback = env MODE=$(1) CORNERS=$(2) VIEW_CHECKS=$(if $(filter func,$(1)),1,0) TOP=srg SLICE=srg_slice \
  TOP_VIEWS=$(HANDOFF_DIR)/srg SLICE_VIEWS=$(3) SIGNOFF_DIR=$(HANDOFF_SIGNOFF_DIR) \
  TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) \
  MACROS='$(MACRO_NAMES)' CHECK_THREADS=$(CHECK_THREADS) \
  $(RUN_OPENROAD) scripts/handoff_readback.tcl > $(4)/readback_$(1)_$(2).log 2>&1

# Every mode and corner runs, and the target fails at the end if any failed.
handoff-readback:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_readback,$(mode),$(corner),$(HANDOFF_DIR)/srg_slice,$(HANDOFF_CHECK_DIR)) || status=1; \
	  grep -E '^(PASS|FAIL|NOTE|Error|read-back)' $(HANDOFF_CHECK_DIR)/readback_$(mode)_$(corner).log \
	    || echo "FAIL read-back $(mode) $(corner): no verdict"; )) \
	exit $$status

# The slice's fast Liberty stands in for its slow one, so every mode's slow
# scene must leave sign-off's figures at the paths into or out of the slices.
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad
check-fail-handoff:
	@rm -rf $(HANDOFF_BAD_DIR); mkdir -p $(HANDOFF_BAD_DIR)/srg_slice
	@for file in $(HANDOFF_DIR)/srg_slice/*; do ln -s $$(realpath $$file) $(HANDOFF_BAD_DIR)/srg_slice/; done
	@ln -sfn $$(realpath $(HANDOFF_DIR)/srg_slice/srg_slice_fast.lib) $(HANDOFF_BAD_DIR)/srg_slice/srg_slice_slow.lib
	@missed=0; \
	$(foreach mode,$(HANDOFF_MODES), \
	  if $(call handoff_readback,$(mode),slow,$(HANDOFF_BAD_DIR)/srg_slice,$(HANDOFF_BAD_DIR)); then \
	    echo "check-fail-handoff: $(mode) passed with the fast slice view as the slow one"; missed=1; \
	  fi; \
	  if ! grep -q '^FAIL scene $(mode)_slow:' $(HANDOFF_BAD_DIR)/readback_$(mode)_slow.log; then \
	    echo "check-fail-handoff: $(mode) at the slow corner kept sign-off's figures"; missed=1; \
	  fi; \
	  grep -E '^(FAIL|Error)' $(HANDOFF_BAD_DIR)/readback_$(mode)_slow.log || true; ) \
	if [ $$missed -ne 0 ]; then exit 1; fi; \
	echo "check-fail-handoff: failed as expected"

.PHONY: handoff handoff-copy handoff-readback check-fail-handoff
