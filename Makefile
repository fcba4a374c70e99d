include tools/tools.mk
include flow/cells.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
DESIGN_JSON ?= design.json
THREADS ?= 8

BUILD = build/flow
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/results
REPORTS = $(BUILD)/reports
NETLIST = $(RESULTS)/1_synth.v
CONSTRAINTS = $(wildcard constraints/*.sdc)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) \
       RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) LOG_DIR=$(BUILD)/logs OBJECTS_DIR=$(BUILD)/objects \
       NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE)

design_list = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
    print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else " ".join(value))' $(DESIGN_JSON) $(1))
RTL_FILES = $(call design_list,files)
RTL_INCLUDES = $(call design_list,inc)
RTL_DEFINES = $(call design_list,defines)

# A stage runs again when the content of its inputs changes. Each stamp holds a hash of those inputs and is
# rewritten only when the hash differs, so make's dates follow content.
define stamp
	@mkdir -p $(STAMPS)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route finish views ci signoff picture clean FORCE
all: place

# SYNTHESIS
synth: $(NETLIST)

$(STAMPS)/synth: FORCE
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk flow/cells.mk)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D) $(BUILD)/synth
	SYNTH_TOP=matlock_nce SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=constraints/matlock_nce.sdc SYNTH_DONT_USE="$(FLOW_DONT_USE)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD)/synth/synth.log

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(CONSTRAINTS) flow/config.mk flow/cells.mk flow/pre_floorplan.tcl flow/scan_swap.tcl \
	    flow/macros.tcl flow/pdn.tcl flow/layer_rc.tcl tools/tools.mk)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-yosys do-1_synth do-floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --netlist $(NETLIST) $(RESULTS)/3_place.def

$(STAMPS)/global_place: $(STAMPS)/floorplan FORCE
	$(call stamp,$(STAMPS)/floorplan flow/place.mk flow/pins.tcl flow/post_global_place.tcl flow/checks.tcl)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(STAMPS)/detail_place: $(STAMPS)/global_place FORCE
	$(call stamp,$(STAMPS)/global_place flow/scan_stitch.tcl flow/post_resize.tcl flow/post_detail_place.tcl)

$(RESULTS)/3_place.odb: $(STAMPS)/detail_place $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@cat $(REPORTS)/3_place_summary.rpt

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts: $(STAMPS)/detail_place FORCE
	$(call stamp,$(STAMPS)/detail_place flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/report.tcl)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts
	@cat $(REPORTS)/4_cts_summary.rpt

# ROUTING
route: $(RESULTS)/5_3_fillcell.odb

$(STAMPS)/global_route: $(STAMPS)/cts FORCE
	$(call stamp,$(STAMPS)/cts flow/route.mk flow/post_global_route.tcl)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt
	@cat $(REPORTS)/5_1_grt_summary.rpt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# ECO
# Setup at SS and hold at FF are repaired on the extracted parasitics of the routed and filled layout. Its result is
# 5_route.odb, which the finish stage reads, and a copy of 5_3_fillcell.odb where nothing violates.
.PHONY: eco
eco: $(RESULTS)/5_route.odb

$(STAMPS)/eco: $(STAMPS)/global_route FORCE
	$(call stamp,$(STAMPS)/global_route flow/eco.tcl flow/parasitics.tcl flow/extract.tcl)

$(RESULTS)/5_route.odb: $(STAMPS)/eco $(RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_route.sdc
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@grep -v -E "^(resized|added) " $(REPORTS)/5_4_eco.rpt

# FINISH
finish: $(RESULTS)/6_final.gds

$(STAMPS)/finish: $(STAMPS)/eco FORCE
	$(call stamp,$(STAMPS)/eco flow/final_report.tcl)

$(RESULTS)/6_final.gds: $(STAMPS)/finish $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@cat $(REPORTS)/6_final_summary.rpt

# HAND-OFF VIEWS
# GDS, netlist and parasitics of the final layout, the functional constraints, an abstract LEF, and a timing model
# at SS and at FF.
VIEWS = $(BUILD)/views
views: $(VIEWS)/matlock_nce_ff.lib

$(VIEWS)/matlock_nce_ff.lib: $(RESULTS)/6_final.gds flow/views.tcl
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/matlock_nce.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/matlock_nce.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/matlock_nce.spef
	VIEW_STEP=constraints VIEWS_DIR=$(VIEWS) $(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views CORNERS=slow
	grep -v '^set_driving_cell' $(VIEWS)/matlock_nce.sdc > $(BUILD)/objects/views_undriven.sdc
	VIEW_STEP=model VIEWS_DIR=$(VIEWS) $(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_ss CORNERS=slow
	VIEW_STEP=model VIEWS_DIR=$(VIEWS) $(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_ff CORNERS=fast
	@ls $(VIEWS)

include verify.mk

# CI
# Through placement, with the flow's own checks, the floorplan and scan targets and the early sign-off run on the
# placed DEF.
ci: function place
	signoff run signoff/matlock_nce.toml --early $(RESULTS)/3_place.def --out build/signoff/early
	$(MAKE) --no-print-directory verify
	$(MAKE) --no-print-directory latency-cases

# SIGN-OFF
# The project's own checks and the whole sign-off run on the routed layout, after a rebuild of every stage whose
# inputs changed.
signoff: finish
	$(MAKE) --no-print-directory verify
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_STAGE=6_final
	$(MAKE) --no-print-directory -f tools/power.mk power
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory latency

# PICTURE
# doc/layout.png is drawn from the final DEF.
picture: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/6_final.def PICTURE=doc/layout.png openroad -exit -no_init flow/picture.tcl

clean:
	rm -rf $(BUILD)

FORCE:
