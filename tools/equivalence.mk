# EQUIVALENCE
# eqcheck proves the newest netlist of the level against a reference that
# gatesyn writes from the RTL. The scan outputs leave both designs, and
# scan_en is held low. The hardened slice stays a box at the top, and the
# SRAMs are compared at their pins at both levels.
EQUIV_TOOL := eqcheck
EQUIV_REF = gatesyn ref
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_NETLISTS := place cts groute route eco eco2 eco3 final
EQUIV_CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQUIV_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,$(EQUIV_CELL_GROUPS),$(ASAP7_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
  $(foreach macro,$(MACRO_NAMES),$(ASAP7_LIB_DIR)/$(macro).lib)
ifeq ($(LEVEL),srg)
EQUIV_CLOCKS := clk hclk test_clk0 test_clk1 test_clk2 test_clk3
EQUIV_BOXES := --blackbox srg_slice
# The build unit's queues read a ring of three rows with a two-bit pointer, so
# the reference holds an x past its end, where the netlist may hold any value.
# A free x leaves the search without a relation between the registers, and
# naming the resets instead ran out of the time budget.
EQUIV_GOLDEN_X := dont_care
# Several clocks: glitches and crossings are left to the sign-off checks.
EQUIV_EXTRA := control_rule: off
else
EQUIV_CLOCKS := clk
EQUIV_BOXES :=
EQUIV_GOLDEN_X := free
EQUIV_EXTRA :=
endif
# The fault run turns one AND2 before a register of this unit into an OR2.
EQUIV_FAULT_UNIT := $(if $(filter srg,$(LEVEL)),u_window.,u_port.)

comma := ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))

# The inner stages of synthesis guide the search. At the top they name the
# slice, which is defined nowhere, so each gets the boxes file appended.
# It refuses a path through a symbolic link and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
# $(1) folder, $(2) options of equivalence_netlist.py
define equivalence_job
	netlist=$$({ ls -t $(foreach stage,$(EQUIV_NETLISTS),$(LEVEL_DIR)/$(stage).v) 2>/dev/null || true; } | head -1); \
	[ -n "$$netlist" ] || { echo "$(LEVEL): no netlist to prove"; exit 1; }; \
	work=$$(mkdir -p $(LEVEL_DIR)/$(1) && realpath $(LEVEL_DIR)/$(1)); \
	rm -rf $$work/inputs; mkdir -p $$work/inputs; \
	echo "$(LEVEL) $(1): $$netlist against the RTL, log in $$work/eqcheck.log"; \
	$(EQUIV_REF) --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_BOXES) --remove-port scan_out \
	  --findings $$work/inputs/findings.txt -o $$work/inputs/reference.v $(RTL_FILES) > $$work/reference.log 2>&1 \
	  || { tail -5 $$work/reference.log; exit 1; }; \
	python3 tools/equivalence_netlist.py $(2) $$netlist $$work/inputs/netlist.v scan_out || exit 1; \
	cp -r $(LEVEL_DIR)/synth_stages $$work/inputs/stages; \
	for stage in $$work/inputs/stages/*.v; do cat $$work/inputs/reference.v.boxes >> $$stage; done; \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(call quoted,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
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
	/usr/bin/time -f "$(1) %e s %M KiB" -o equivalence.time $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	cat equivalence.time; grep -h "Verdict" run.log | tail -1
endef

equivalence:
	@$(call equivalence_job,equivalence,); \
	exit $$status

# Only a verdict of not equivalent (exit 1) passes here.
equivalence-fault:
	@$(call equivalence_job,equivalence_fault,--fault $(EQUIV_FAULT_UNIT)); \
	[ $$status -eq 1 ] || { echo "$(LEVEL) equivalence_fault: the changed netlist was not refused (exit $$status)"; exit 1; }

.PHONY: equivalence equivalence-fault
