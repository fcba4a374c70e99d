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

.PHONY: all synth floorplan place ci picture clean FORCE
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

include verify.mk

# CI
# Through placement, with the flow's own checks, the floorplan and scan targets and the early sign-off run on the
# placed DEF.
ci: function place
	signoff run signoff/matlock_nce.toml --early $(RESULTS)/3_place.def --out build/signoff/early
	$(MAKE) --no-print-directory verify

# PICTURE
picture: $(RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/3_place.def PICTURE=$(BUILD)/place.png openroad -exit -no_init flow/picture.tcl

clean:
	rm -rf $(BUILD)

FORCE:
