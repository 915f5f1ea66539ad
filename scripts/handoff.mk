# HAND-OFF VIEWS
# What chip integration takes of each level, all from one run of the flow:
# the merged GDS, the abstract, the timing views and parasitics of the final
# layout by corner, the final netlist and the block's constraints by mode.
HANDOFF_DIR := $(BUILD_ROOT)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift capture

handoff:
	$(MAKE) LEVEL=srg_slice gds views
	$(MAKE) LEVEL=srg gds views
	$(MAKE) handoff-copy

handoff-copy:
	@for level in $(LEVELS); do \
	  level_dir=$(BUILD_ROOT)/$$level; target=$(HANDOFF_DIR)/$$level; \
	  rm -rf $$target; mkdir -p $$target; \
	  files="$$level_dir/final.gds $$level_dir/$$level.lef $$level_dir/final.v"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    files="$$files $$level_dir/$${level}_$$corner.lib $$level_dir/$${level}_$$corner.spef"; \
	  done; \
	  for file in $$files; do \
	    [ -s $$file ] || { echo "handoff: $$file is missing"; exit 1; }; \
	  done; \
	  cp $$level_dir/final.gds $$target/$$level.gds; \
	  cp $$level_dir/final.v $$target/$$level.v; \
	  cp $$level_dir/$$level.lef $$target/; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $$level_dir/$${level}_$$corner.lib $$level_dir/$${level}_$$corner.spef $$target/; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    cp constraints/$${level}_$$mode.sdc $$target/; \
	  done; \
	  (cd $$target && sha256sum * > SHA256SUMS); \
	  echo "handoff $$level: $$(ls $$target | wc -l) files in $$target"; \
	done

.PHONY: handoff handoff-copy
