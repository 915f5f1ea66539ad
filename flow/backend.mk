# CLOCK TREE BOUNDS
# Skew at the port registers within 30 ps of the mean, and clock-pin slew at
# 60 ps already at the slow corner (ps). The top's tree aims at 40 ps: with
# 60 ps its drivers on the long branches to the north edge passed 68 to 77
# ps of slew once routed, and the pass-through's port registers there came
# 40 to 46 ps after the mean, where 40 ps kept them within 27 ps of it
# (run record 13).
CLOCK_SKEW_LIMIT := 30
CLOCK_SLEW_LIMIT := $(if $(filter srg,$(LEVEL)),40,60)
export CLOCK_SKEW_LIMIT CLOCK_SLEW_LIMIT

include tools/backend.mk

# GDS MERGE
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
RUN_GDS = $(GDS_PYTHON) flow/gds.py
# The top also times the sign-off's test modes in its repairs.
TEST_MODE_SDC := $(if $(filter srg,$(LEVEL)),constraints/srg_shift.sdc constraints/srg_capture.sdc)
BACKEND_SETTINGS := $(LEVEL_SETTINGS) $(SLICE_VIEWS) $(SLICE_LATENCY) $(TEST_MODE_SDC) flow/backend.mk tools/backend.mk

# STAGES
cts: place
	$(call run_stage,cts,$(LEVEL_DIR)/place.odb $(FLOW_SDC) $(BACKEND_SETTINGS) flow/clocks.tcl flow/cts.tcl,$(RUN_LAYOUT) flow/cts.tcl)

route: cts
	$(call run_stage,route,$(LEVEL_DIR)/cts.odb $(FLOW_SDC) $(BACKEND_SETTINGS) flow/route.tcl,$(RUN_LAYOUT) flow/route.tcl)

# The ECO times the routed layout with OpenROAD's extraction, which sign-off
# uses too. The layout tool's own extraction put clock arrivals up to 12 ps
# from it, enough to show a test-mode hold path 12 ps inside its limit that
# sign-off failed by as much.
route-extract: route
	$(call run_stage,route_extract,$(LEVEL_DIR)/route.def $(SLICE_VIEWS) $(MACRO_LEFS) flow/extract.tcl flow/openroad_layout.tcl,env EXTRACT_DEF=$(LEVEL_DIR)/route.def EXTRACT_SPEF=$(LEVEL_DIR)/route_rcx.spef $(RUN_OPENROAD) flow/extract.tcl)

eco: route-extract
	$(call run_stage,eco,$(LEVEL_DIR)/route.odb $(LEVEL_DIR)/route_rcx.spef $(SLICE_LATENCY) $(FLOW_SDC) $(BACKEND_SETTINGS) flow/clocks.tcl flow/eco.tcl,env ECO_INPUT=route ECO_OUTPUT=eco ECO_CLOCK_CELLS=1 $(RUN_LAYOUT) flow/eco.tcl)

# A second round starts from the first one's layout as OpenROAD extracts it.
# The first round's repairs are timed on the layout tool's estimates and
# extraction, which moved the top's mean clock arrival by 11 ps and left
# port paths short that met before it.
eco-extract: eco
	$(call run_stage,eco_extract,$(LEVEL_DIR)/eco.def $(SLICE_VIEWS) $(MACRO_LEFS) flow/extract.tcl flow/openroad_layout.tcl,env EXTRACT_DEF=$(LEVEL_DIR)/eco.def EXTRACT_SPEF=$(LEVEL_DIR)/eco_rcx.spef $(RUN_OPENROAD) flow/extract.tcl)

eco2: eco-extract
	$(call run_stage,eco2,$(LEVEL_DIR)/eco.odb $(LEVEL_DIR)/eco_rcx.spef $(SLICE_LATENCY) $(FLOW_SDC) $(BACKEND_SETTINGS) flow/clocks.tcl flow/eco.tcl,env ECO_INPUT=eco ECO_OUTPUT=eco2 $(RUN_LAYOUT) flow/eco.tcl)

# A third round repairs what the second round's routing moved: on the build
# of the slices' clock balance (run record 12) the second round met every
# mode on its own timing, and its routing left setup 1.2 ps and hold 4.1 ps
# short at sign-off.
eco2-extract: eco2
	$(call run_stage,eco2_extract,$(LEVEL_DIR)/eco2.def $(SLICE_VIEWS) $(MACRO_LEFS) flow/extract.tcl flow/openroad_layout.tcl,env EXTRACT_DEF=$(LEVEL_DIR)/eco2.def EXTRACT_SPEF=$(LEVEL_DIR)/eco2_rcx.spef $(RUN_OPENROAD) flow/extract.tcl)

eco3: eco2-extract
	$(call run_stage,eco3,$(LEVEL_DIR)/eco2.odb $(LEVEL_DIR)/eco2_rcx.spef $(SLICE_LATENCY) $(FLOW_SDC) $(BACKEND_SETTINGS) flow/clocks.tcl flow/eco.tcl,env ECO_INPUT=eco2 ECO_OUTPUT=eco3 $(RUN_LAYOUT) flow/eco.tcl)

finish: eco3
	$(call run_stage,finish,$(LEVEL_DIR)/eco3.odb $(BACKEND_SETTINGS) flow/finish.tcl,$(RUN_LAYOUT) flow/finish.tcl)

gds: finish $(SLICE_GDS_BUILD)
	$(call run_stage,gds,$(LEVEL_DIR)/final.def $(SLICE_LAYOUT) $(SLICE_VIEWS) $(MACRO_LEFS) flow/gds.py,$(RUN_GDS))

# OpenROAD's extraction of the finished layout, with the via resistance
# that sign-off's extraction has too and the layout tool's leaves out. The
# views are timed on it.
final-extract: finish
	$(call run_stage,final_extract,$(LEVEL_DIR)/final.def $(SLICE_VIEWS) $(MACRO_LEFS) flow/extract.tcl flow/openroad_layout.tcl,env EXTRACT_DEF=$(LEVEL_DIR)/final.def EXTRACT_SPEF=$(LEVEL_DIR)/final_rcx.spef $(RUN_OPENROAD) flow/extract.tcl)

# Hand-off views of the finished layout, one session per corner, so that no
# view takes another corner's delays
views: final-extract
	$(call run_stage,views_slow,$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final_rcx.spef $(FLOW_SDC) $(BACKEND_SETTINGS) flow/views.tcl,env CORNER=slow $(RUN_LAYOUT) flow/views.tcl)
	$(call run_stage,views_fast,$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final_rcx.spef $(FLOW_SDC) $(BACKEND_SETTINGS) flow/views.tcl,env CORNER=fast $(RUN_LAYOUT) flow/views.tcl)
	$(call run_stage,views_typical,$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final_rcx.spef $(FLOW_SDC) $(BACKEND_SETTINGS) flow/views.tcl,env CORNER=typical $(RUN_LAYOUT) flow/views.tcl)

.PHONY: cts route route-extract eco eco-extract eco2 eco2-extract eco3 finish final-extract gds views
