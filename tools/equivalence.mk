# EQUIVALENCE
# eqcheck proves the newest netlist of the level against a reference that
# gatesyn writes from the RTL. The scan outputs leave both designs, and
# scan_en is held low. The hardened slice stays a box at the top, and the
# SRAMs are compared at their pins at both levels.
EQUIV_TOOL := eqcheck
EQUIV_REF = gatesyn ref
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_NETLISTS := place cts groute route eco final
EQUIV_CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQUIV_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,$(EQUIV_CELL_GROUPS),$(ASAP7_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
  $(foreach macro,$(MACRO_NAMES),$(ASAP7_LIB_DIR)/$(macro).lib)
ifeq ($(LEVEL),srg)
EQUIV_CLOCKS := clk hclk test_clk0 test_clk1 test_clk2 test_clk3
EQUIV_BOXES := --blackbox srg_slice
# Several clocks: glitches and crossings are left to the sign-off checks.
EQUIV_EXTRA := control_rule: off
else
EQUIV_CLOCKS := clk
EQUIV_BOXES :=
EQUIV_EXTRA :=
endif

comma := ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))

# The inner stages of synthesis guide the search. At the top they name the
# slice, which is defined nowhere, so each gets the boxes file appended.
# It refuses a path through a symbolic link and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
equivalence:
	@netlist=$$({ ls -t $(foreach stage,$(EQUIV_NETLISTS),$(LEVEL_DIR)/$(stage).v) 2>/dev/null || true; } | head -1); \
	[ -n "$$netlist" ] || { echo "$(LEVEL): no netlist to prove"; exit 1; }; \
	work=$$(mkdir -p $(LEVEL_DIR)/equivalence && realpath $(LEVEL_DIR)/equivalence); \
	rm -rf $$work/inputs; mkdir -p $$work/inputs; \
	echo "$(LEVEL) equivalence: $$netlist against the RTL, log in $$work/eqcheck.log"; \
	$(EQUIV_REF) --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_BOXES) --remove-port scan_out \
	  --findings $$work/inputs/findings.txt -o $$work/inputs/reference.v $(RTL_FILES) > $$work/reference.log 2>&1 \
	  || { tail -5 $$work/reference.log; exit 1; }; \
	python3 tools/equivalence_netlist.py $$netlist $$work/inputs/netlist.v scan_out; \
	cp -r $(LEVEL_DIR)/synth_stages $$work/inputs/stages; \
	for stage in $$work/inputs/stages/*.v; do cat $$work/inputs/reference.v.boxes >> $$stage; done; \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(call quoted,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted,$(EQUIV_CLOCKS))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  $(if $(EQUIV_EXTRA),echo "$(EQUIV_EXTRA)";) \
	} > $$work/job.yaml; \
	cd $$work; status=0; \
	/usr/bin/time -f "equivalence %e s %M KiB" -o equivalence.time $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	cat equivalence.time; grep -h "Verdict" run.log | tail -1; \
	exit $$status

.PHONY: equivalence
