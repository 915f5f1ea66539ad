# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_EFFORT ?= medium
RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# PLACE AND ROUTE
LAYOUT_TOOL := laypnr
RUN_LAYOUT = $(LAYOUT_TOOL) -exit
# Procedures that the layout scripts call for the tool's own commands
LAYOUT_PROCS := tools/layout.tcl
export LAYOUT_PROCS

# Warnings of the layout tool for SDC objects that match nothing, and for
# constraints left with nothing to act on
UNMATCHED_CONSTRAINTS := STA-036[3-8]|STA-0471|STA-0473|STA-9730

# OPENROAD
# The layout tool draws nothing and its database is its own, so pictures and
# the floorplan check run in OpenROAD on the DEF.
OPENROAD_TOOL := openroad
RUN_OPENROAD = env QT_QPA_PLATFORM=offscreen $(OPENROAD_TOOL) -no_splash -exit

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version | head -1
	@$(LAYOUT_TOOL) -version | head -1
	@$(OPENROAD_TOOL) -version | head -1

.PHONY: tool-versions
