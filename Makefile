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
# The constraints that synthesis and the layout stages read; a speed grade gives its own (grade.mk).
FLOW_SDC ?= constraints/matlock_nce.sdc
# The stock flow's settings; the three-lane derivative has its own outline and pins (lanes3.mk).
FLOW_CONFIG ?= flow/config.mk

# Stock flow in a build folder
# The stock flow's targets on one command line run in turn, also under make -j.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(1) \
       RESULTS_DIR=$(1)/results REPORTS_DIR=$(1)/reports LOG_DIR=$(1)/logs OBJECTS_DIR=$(1)/objects \
       NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE) FLOW_SDC=$(FLOW_SDC)
ORFS = $(call orfs,$(BUILD))

design_list = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
    print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else " ".join(value))' $(DESIGN_JSON) $(1))
RTL_FILES = $(call design_list,files)
RTL_INCLUDES = $(call design_list,inc)
RTL_DEFINES = $(call design_list,defines)

# A stage runs again when the content of its inputs changes. Each stamp holds a hash of those inputs and is
# rewritten only when the hash differs, so make's dates follow content.
define stamp
	@mkdir -p $(@D)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route finish views ci signoff signoff-1.2 picture clean FORCE
all: place

# SYNTHESIS
# SYNTH_INPUTS: further files that the synthesis command of a caller reads.
SYNTH_DIR = $(BUILD)/synth
SYNTH_INPUTS ?=
# SYNTH_OPTIONS: further options of the synthesis command. SYNTH_SDC: the constraints that synthesis reads.
SYNTH_OPTIONS ?=
SYNTH_SETTINGS ?=
SYNTH_SDC ?= $(FLOW_SDC)
# NETLIST_SPLICE: where a layout's netlist is a netlist ECO of two syntheses (grade.mk), the command that writes it in
# place of synthesis, and NETLIST_SPLICE_INPUTS the files that it reads.
NETLIST_SPLICE ?=
NETLIST_SPLICE_INPUTS ?=
synth: $(NETLIST)

$(STAMPS)/synth: FORCE
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	@mkdir -p $(STAMPS)
	@echo "SYNTH_OPTIONS=$(SYNTH_OPTIONS) SYNTH_SETTINGS=$(SYNTH_SETTINGS) SYNTH_SDC=$(SYNTH_SDC) FLOW_DONT_USE=$(FLOW_DONT_USE)$(if $(NETLIST_SPLICE), NETLIST_SPLICE=$(NETLIST_SPLICE))" > $(STAMPS)/synth_settings
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk flow/cells.mk $(SYNTH_INPUTS) \
	    $(NETLIST_SPLICE_INPUTS) $(STAMPS)/synth_settings)

ifneq ($(NETLIST_SPLICE),)
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D) $(SYNTH_DIR)
	$(NETLIST_SPLICE) --out $@ --report $(SYNTH_DIR)/splice.txt > $(SYNTH_DIR)/splice.log 2>&1 || { cat $(SYNTH_DIR)/splice.log; rm -f $@; exit 1; }
	@cat $(SYNTH_DIR)/splice.txt
else
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D) $(SYNTH_DIR)
	SYNTH_TOP=matlock_nce SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_OPTIONS="$(SYNTH_OPTIONS)" SYNTH_SETTINGS="$(SYNTH_SETTINGS)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_DONT_USE="$(FLOW_DONT_USE)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log
endif

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

# Layout settings that a caller gives on the command line (grade.mk) are hashed with the floorplan's inputs.
LAYOUT_SETTINGS = CTS_GATES_AT_ENABLE=$(CTS_GATES_AT_ENABLE) CTS_GATE_MASTER=$(CTS_GATE_MASTER) $(LAYOUT_EXTRA)

$(STAMPS)/floorplan: $(NETLIST) FORCE
	@mkdir -p $(STAMPS)
	@echo "$(LAYOUT_SETTINGS)" > $(STAMPS)/layout_settings
	$(call stamp,$(NETLIST) $(STAMPS)/layout_settings $(CONSTRAINTS) flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG)) flow/cells.mk flow/pre_floorplan.tcl flow/scan_swap.tcl \
	    scripts/fold_fast_arcs.py \
	    flow/macros.tcl flow/pdn.tcl flow/layer_rc.tcl flow/scan_enable.tcl flow/pin_map.tcl flow/pin_map.tsv \
	    tools/tools.mk)

# The fast corner's copy of the RVT simple cells (flow/config.mk)
FAST_FOLDED_LIBRARY = $(BUILD)/objects/asap7sc7p5t_SIMPLE_RVT_FF_folded.lib
$(FAST_FOLDED_LIBRARY): scripts/fold_fast_arcs.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/fold_fast_arcs.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz \
	    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $@

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(FAST_FOLDED_LIBRARY)
	$(ORFS) do-yosys do-1_synth do-floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --netlist $(NETLIST) --config $(FLOW_CONFIG) $(RESULTS)/3_place.def

$(STAMPS)/global_place: $(STAMPS)/floorplan FORCE
	$(call stamp,$(STAMPS)/floorplan flow/place.mk flow/post_global_place.tcl flow/checks.tcl)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(STAMPS)/detail_place: $(STAMPS)/global_place FORCE
	$(call stamp,$(STAMPS)/global_place flow/scan_stitch.tcl flow/post_resize.tcl flow/spares.tcl \
	    flow/post_detail_place.tcl)

$(RESULTS)/3_place.odb: $(STAMPS)/detail_place $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@cat $(REPORTS)/3_place_summary.rpt

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

# CTS_HOOKS: a layout's own scripts for the tree stage (lanes3.mk).
CTS_HOOKS ?=
$(STAMPS)/cts: $(STAMPS)/detail_place FORCE
	$(call stamp,$(STAMPS)/detail_place flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/report.tcl $(CTS_HOOKS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts
	@cat $(REPORTS)/4_cts_summary.rpt

# ROUTING
route: $(RESULTS)/5_3_fillcell.odb

$(STAMPS)/global_route: $(STAMPS)/cts FORCE
	$(call stamp,$(STAMPS)/cts flow/route.mk flow/post_global_route.tcl flow/hold_repair.tcl flow/size_recovery.tcl)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt
	@cat $(REPORTS)/5_1_grt_summary.rpt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# ECO
# Setup at SS and hold at FF are repaired on the extracted parasitics of the routed and filled layout. Its result is
# 5_4_eco.odb, a copy of 5_3_fillcell.odb where no end is below its target.
.PHONY: eco vt-recovery
eco: $(RESULTS)/5_4_eco.odb

$(STAMPS)/eco: $(STAMPS)/global_route FORCE
	$(call stamp,$(STAMPS)/global_route flow/eco.tcl flow/parasitics.tcl flow/extract.tcl flow/scan_enable.tcl)

$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco $(RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_route.sdc
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@grep -v -E "^(resized|added) " $(REPORTS)/5_4_eco.rpt

# VT RECOVERY
# Data-path cells with slack take a slower Vt of the same footprint on the routed database, which needs no new
# routing. Its result is 5_route.odb, which the finish stage reads.
vt-recovery: $(RESULTS)/5_route.odb

$(STAMPS)/vt_recovery: $(STAMPS)/eco FORCE
	$(call stamp,$(STAMPS)/eco flow/vt_recovery.tcl)

$(RESULTS)/5_route.odb: $(STAMPS)/vt_recovery $(RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=flow/vt_recovery.tcl RUN_LOG_NAME_STEM=5_5_vt_recovery
	@grep -v -E "^swapped " $(REPORTS)/5_5_vt_recovery.rpt

# FINISH
finish: $(RESULTS)/6_final.gds

$(STAMPS)/finish: $(STAMPS)/vt_recovery FORCE
	$(call stamp,$(STAMPS)/vt_recovery flow/final_report.tcl)

$(RESULTS)/6_final.gds: $(STAMPS)/finish $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@cat $(REPORTS)/6_final_summary.rpt

# HAND-OFF VIEWS
# GDS, netlist and parasitics of the final layout, the constraints of both modes, an abstract LEF, and a timing model
# at SS and at FF. VIEW_FLOW names the build folder of the layout.
VIEW_FLOW = $(BUILD)
VIEW_RESULTS = $(VIEW_FLOW)/results
VIEWS = $(VIEW_FLOW)/views
VIEW_ORFS = $(call orfs,$(VIEW_FLOW))
VIEW_MODES = func shift
VIEW_SDC_FUNC ?= constraints/func.sdc
VIEW_SDC_SHIFT ?= constraints/shift.sdc
views: $(VIEWS)/matlock_nce_ff.lib

$(VIEWS)/matlock_nce_ff.lib: $(VIEW_RESULTS)/6_final.gds flow/views.tcl $(CONSTRAINTS)
	rm -rf $(VIEWS)
	@mkdir -p $(VIEWS) $(VIEW_FLOW)/objects
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/matlock_nce.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/matlock_nce.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/matlock_nce.spef
	for mode in $(VIEW_MODES); do \
	    VIEW_STEP=constraints VIEW_MODE=$$mode VIEW_SDC_FUNC=$(VIEW_SDC_FUNC) VIEW_SDC_SHIFT=$(VIEW_SDC_SHIFT) \
	    VIEWS_DIR=$(VIEWS) $(VIEW_ORFS) run RUN_SCRIPT=flow/views.tcl \
	        RUN_LOG_NAME_STEM=7_views_$$mode CORNERS=slow || exit 1; \
	done

# The models leave scan_en and test_mode free, so that both carry arcs. The chip holds them in each mode.
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*{\(scan_en\|test_mode\)}' $(VIEWS)/matlock_nce_func.sdc \
	    > $(VIEW_FLOW)/objects/views_model.sdc
	VIEW_STEP=model VIEW_MODEL_SDC=$(VIEW_FLOW)/objects/views_model.sdc VIEWS_DIR=$(VIEWS) $(VIEW_ORFS) run \
	    RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_ss CORNERS=slow
	VIEW_STEP=model VIEW_MODEL_SDC=$(VIEW_FLOW)/objects/views_model.sdc VIEWS_DIR=$(VIEWS) $(VIEW_ORFS) run \
	    RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_ff CORNERS=fast FLOW_FOLD_FAST=0
	@ls $(VIEWS)

# READ-BACK
# Each view is read by the tool that chip integration would use: LEF, netlist, SPEF and constraints in a fresh layout
# session, the timing models with the constraints in STA, and the GDS in KLayout. The checker then holds the models'
# arcs to the port budgets of the limits.
VIEWS_CHECK = $(VIEW_FLOW)/views_check
VIEW_CORNERS = ss ff
VIEW_LIMITS = signoff/matlock_nce.limits.toml
VIEW_KIT = $(FLOW_HOME)/platforms/asap7
VIEW_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
VIEW_LEFS = $(VIEW_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(VIEW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(VIEW_MACROS),$(VIEW_KIT)/lef/$(macro).lef)
view_cells = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_%_$(1)_nldm_211120.lib.gz INVBUF_%_$(1)_nldm_220122.lib.gz \
    OA_%_$(1)_nldm_211120.lib.gz SEQ_%_$(1)_nldm_220123.lib SIMPLE_%_$(1)_nldm_211120.lib.gz,\
    $(VIEW_KIT)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
view_corner = $(word 1,$(subst _, ,$*))
view_mode = $(word 2,$(subst _, ,$*))
view_kit_corner = $(if $(filter ss,$(view_corner)),SS,FF)
VIEW_REPORTS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/figures_$(corner).txt \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_CHECK)/layout_$(corner)_$(mode).txt $(VIEWS_CHECK)/apply_$(corner)_$(mode).txt))
VIEW_CASES = tests/cases/check_views

.PHONY: views-check views-cases

views-check: $(VIEW_REPORTS)
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --reports $(VIEWS_CHECK) --limits $(VIEW_LIMITS) \
	    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

$(VIEWS_CHECK)/layout_%.txt: $(VIEWS)/matlock_nce_ff.lib tests/views/layout.tcl
	@mkdir -p $(@D)
	@echo "views: layout session, $(view_corner) $(view_mode)"
	@VIEWS_DIR=$(VIEWS) VIEW_REPORT=$@ VIEW_CORNER=$(view_corner) VIEW_MODE=$(view_mode) VIEW_LEFS="$(VIEW_LEFS)" \
	VIEW_LIBERTY="$(call view_cells,$(view_kit_corner)) $(foreach macro,$(VIEW_MACROS),$(VIEW_KIT)/lib/NLDM/$(macro).lib)" \
	VIEW_SDC_HELPER=/opt/signoff/sdc.tcl openroad -no_splash -no_init -threads $(THREADS) -exit tests/views/layout.tcl \
	    > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }

$(VIEWS_CHECK)/figures_%.txt: $(VIEWS)/matlock_nce_ff.lib tests/views/model.tcl
	@mkdir -p $(@D)
	@echo "views: model figures, $*"
	@VIEW_STEP=figures VIEW_CORNER=$* VIEW_MODE=func VIEW_REPORT=$@ VIEW_MODEL=$(VIEWS)/matlock_nce_$*.lib \
	VIEW_DRIVER_LIBERTY=$(VIEW_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(if $(filter ss,$*),SS,FF)_nldm_220122.lib.gz \
	VIEW_SDC=$(VIEWS)/matlock_nce_func.sdc VIEW_WRAPPER=$(@:.txt=.v) VIEW_BOUNDARY_SDC=$(@:.txt=.sdc) \
	sta -no_init -exit tests/views/model.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }

# The layout session gives the mean clock arrival that the port budgets count from.
$(VIEWS_CHECK)/apply_%.txt: $(VIEWS_CHECK)/layout_%.txt tests/views/model.tcl
	@echo "views: model with constraints, $(view_corner) $(view_mode)"
	@VIEW_STEP=apply VIEW_CORNER=$(view_corner) VIEW_MODE=$(view_mode) VIEW_REPORT=$@ \
	VIEW_MODEL=$(VIEWS)/matlock_nce_$(view_corner).lib \
	VIEW_DRIVER_LIBERTY=$(VIEW_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(view_kit_corner)_nldm_220122.lib.gz \
	VIEW_SDC=$(VIEWS)/matlock_nce_$(view_mode).sdc VIEW_WRAPPER=$(@:.txt=.v) VIEW_BOUNDARY_SDC=$(@:.txt=.sdc) \
	VIEW_ARRIVAL="$$(awk '/^clock: / {print $$2, $$4}' $<)" \
	sta -no_init -exit tests/views/model.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }

# FAILURE CASES
# Each line of cases.tsv names a folder of reports and views, the GDS to read (none, the kit's cell library or a
# missing file), the exit the checker must give, a line that its output must hold and, where not func alone, the
# modes to read.
views-cases:
	@failures=0; while IFS="$$(printf '\t')" read -r name gds want expect modes; do \
	    case $$gds in kit) gds="--gds $(VIEW_KIT)/gds/asap7sc7p5t_28_R_220121a.gds";; \
	        missing) gds="--gds $(VIEW_CASES)/$$name/matlock_nce.gds";; *) gds=--skip-gds;; esac; \
	    status=0; output=$$($(PYTHON) scripts/check_views.py --views $(VIEW_CASES)/$$name --reports $(VIEW_CASES)/$$name \
	        --limits $(VIEW_CASES)/limits.toml --corners ss --modes $${modes:-func} $$gds 2>&1) || status=$$?; \
	    if [ $$status -eq $$want ] && echo "$$output" | grep -qF "$$expect"; then \
	        echo "views case $$name: exit $$status as expected"; echo "$$output" | grep '^FAIL' | sed 's/^/    /'; \
	    else echo "views case $$name: WRONG (exit $$status)"; echo "$$output"; failures=$$((failures + 1)); fi; \
	done < $(VIEW_CASES)/cases.tsv; [ $$failures -eq 0 ]

# LAYOUT ACCOUNT
# Cells and area as sign-off counts them, the buffers that each step added, Vt shares and standard-cell leakage of
# one database, the checks of its spare cells and the revision field that its ties set. Its cell listing, given to
# a later account as ACCOUNT_REFERENCE, counts the cells changed since. An ECO's patch list, given as ACCOUNT_PATCH,
# names the spares in use, which the checks of ties, open outputs and dont_touch then leave out. The report ends
# with its checks, and the account fails unless every one passed.
ACCOUNT_STAGE ?= 6_final
ACCOUNT_DB ?= $(RESULTS)/$(ACCOUNT_STAGE).odb
ACCOUNT_REFERENCE ?=
ACCOUNT_THREADS ?= 4
ACCOUNT_REPORT = $(REPORTS)/$(ACCOUNT_STAGE)_account.txt
ACCOUNT_LISTING = $(REPORTS)/$(ACCOUNT_STAGE)_cells.tsv
ACCOUNT_LOG = $(BUILD)/logs/$(ACCOUNT_STAGE)_account.log
ACCOUNT_SPARE_SHARE_MIN = 1.0
ACCOUNT_SPARE_SHARE_MAX = 2.0
ACCOUNT_SPARE_REACH_UM = 20
ACCOUNT_PATCH ?=
# ACCOUNT_ECO_NETLIST: the synthesized netlist of a netlist ECO, whose eco_ nets are the ECO's own (grade.mk).
ACCOUNT_ECO_NETLIST ?=
ACCOUNT_REVISION ?= 0x01

.PHONY: account account-cases
account:
	@mkdir -p $(dir $(ACCOUNT_REPORT)) $(dir $(ACCOUNT_LISTING)) $(dir $(ACCOUNT_LOG))
	@rm -f $(ACCOUNT_REPORT)
	@echo "account: $(ACCOUNT_DB), log $(ACCOUNT_LOG)"
	@status=0; ACCOUNT_DB=$(ACCOUNT_DB) ACCOUNT_REPORT=$(ACCOUNT_REPORT) ACCOUNT_LISTING=$(ACCOUNT_LISTING) \
	ACCOUNT_REFERENCE=$(ACCOUNT_REFERENCE) ACCOUNT_THREADS=$(ACCOUNT_THREADS) \
	ACCOUNT_LIBERTY_SS="$(call view_cells,SS)" ACCOUNT_LIBERTY_TT="$(call view_cells,TT)" \
	ACCOUNT_LIBERTY_FF="$(call view_cells,FF)" \
	ACCOUNT_LIBERTY_SRAM="$(foreach macro,$(VIEW_MACROS),$(VIEW_KIT)/lib/NLDM/$(macro).lib)" \
	ACCOUNT_SPARE_SHARE_MIN=$(ACCOUNT_SPARE_SHARE_MIN) ACCOUNT_SPARE_SHARE_MAX=$(ACCOUNT_SPARE_SHARE_MAX) \
	ACCOUNT_SPARE_REACH_UM=$(ACCOUNT_SPARE_REACH_UM) ACCOUNT_PATCH=$(ACCOUNT_PATCH) ACCOUNT_ECO_NETLIST=$(ACCOUNT_ECO_NETLIST) ACCOUNT_REVISION=$(ACCOUNT_REVISION) \
	$(LAYOUT_RUN) scripts/account_layout.tcl > $(ACCOUNT_LOG) 2>&1 || status=$$?; \
	if [ ! -f $(ACCOUNT_REPORT) ]; then tail -5 $(ACCOUNT_LOG); exit 1; fi; \
	cat $(ACCOUNT_REPORT); \
	[ $$status -eq 0 ] && tail -1 $(ACCOUNT_REPORT) | grep -q '^checks: [0-9]* passed, [0-9]* not applicable, 0 failed$$'

# FAILURE CASES
# Each line of cases.tsv names a case, the edit that makes its layout from the account's database (none for the
# database as it is), whether the account must pass or fail, a line that its report must hold and any settings of
# the account that differ. Several edits are made in the order given, and apply_patch makes the connections of the
# sample patch list beside the cases. The edited databases are written under build/ and never committed. An edit
# that the layout has nothing for (spare clock gates) is listed as not applicable. ACCOUNT_CASE_NAMES picks cases
# by name.
ACCOUNT_CASES = tests/cases/account_layout
ACCOUNT_CASES_DIR = $(BUILD)/account_cases
ACCOUNT_CASE_NAMES ?=

account-cases:
	@mkdir -p $(ACCOUNT_CASES_DIR)
	@failures=0; while IFS="$$(printf '\t')" read -r name edit want expect settings; do \
	    if [ -n "$(ACCOUNT_CASE_NAMES)" ] && ! echo " $(ACCOUNT_CASE_NAMES) " | grep -qF " $$name "; then continue; fi; \
	    database=$(ACCOUNT_DB); \
	    if [ "$$edit" != none ]; then \
	        database=$(ACCOUNT_CASES_DIR)/$$name.odb; \
	        CASE_SOURCE=$(ACCOUNT_DB) CASE_EDIT="$$edit" CASE_DB=$$database \
	        $(LAYOUT_RUN) $(ACCOUNT_CASES)/edit.tcl > $(ACCOUNT_CASES_DIR)/$$name.edit.log 2>&1 < /dev/null || { \
	            echo "account case $$name: WRONG (the edit failed)"; tail -5 $(ACCOUNT_CASES_DIR)/$$name.edit.log; \
	            failures=$$((failures + 1)); continue; }; \
	        grep '^case: ' $(ACCOUNT_CASES_DIR)/$$name.edit.log | sed 's/^/    /'; \
	        if grep -q '^case: not applicable' $(ACCOUNT_CASES_DIR)/$$name.edit.log; then \
	            echo "account case $$name: not applicable to this layout"; continue; fi; \
	    fi; \
	    report=$(ACCOUNT_CASES_DIR)/$$name.txt; status=0; \
	    $(MAKE) --no-print-directory account ACCOUNT_DB=$$database ACCOUNT_REPORT=$$report \
	        ACCOUNT_LISTING=$(ACCOUNT_CASES_DIR)/$$name.tsv ACCOUNT_LOG=$(ACCOUNT_CASES_DIR)/$$name.log $$settings \
	        > /dev/null 2>&1 < /dev/null || status=fail; \
	    [ $$status = 0 ] && status=pass; \
	    if [ -f $$report ] && [ $$status = $$want ] && grep -qF "$$expect" $$report; then \
	        echo "account case $$name: $$status as expected"; grep -E '^(FAIL|checks:)' $$report | sed 's/^/    /'; \
	    else echo "account case $$name: WRONG ($$status, report $$report)"; failures=$$((failures + 1)); fi; \
	    if [ "$$edit" != none ]; then rm -f $$database; fi; \
	done < $(ACCOUNT_CASES)/cases.tsv; [ $$failures -eq 0 ]

# LAYOUT DIGEST
# Every instance of the final DEF with its master, place, orientation and status, and a hash of each layer of the
# final GDS. The digest of release 1.2, written from its build by make digest DIGEST=eco/release-1.2.digest, tells
# whether a rebuild gives the released layout, which a metal-only change of 1.2 must start from.
DIGEST ?= $(REPORTS)/6_final.digest
DIGEST_DEF ?= $(RESULTS)/6_final.def
DIGEST_GDS ?= $(RESULTS)/6_final.gds
DIGEST_NOTE ?=
DIGEST_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
RELEASE_DIGEST = eco/release-1.2.digest

.PHONY: digest digest-cases
digest:
	$(PYTHON) scripts/layout_digest.py --layer-names $(DIGEST_LAYERS) write $(DIGEST) --def $(DIGEST_DEF) \
	    --gds $(DIGEST_GDS) --note "$(DIGEST_NOTE)"

# Each line of cases.tsv names a case, the edit that makes its DEF or GDS from those of the 1.2 build (none for the
# files as they are), the comparison with the release digest (compare, or layers, which lists the layers that
# differ, from the digest or from the 1.2 GDS), the exit that the script must give and a line that its output must
# hold. The edited files are written under build/ and removed after their case.
DIGEST_CASES = tests/cases/layout_digest
DIGEST_CASES_DIR = $(BUILD)/digest_cases

digest-cases:
	@mkdir -p $(DIGEST_CASES_DIR)
	@failures=0; while IFS="$$(printf '\t')" read -r name edit mode want expect; do \
	    def=$(DIGEST_DEF); gds=$(DIGEST_GDS); prefix=$(DIGEST_CASES_DIR)/$$name; \
	    case $$edit in none) ;; missing_gds) gds=$$prefix.gds;; \
	    *) $(PYTHON) $(DIGEST_CASES)/edit.py $$edit --def $$def --gds $$gds --out $$prefix > $$prefix.edit.log 2>&1 || { \
	        echo "digest case $$name: WRONG (the edit failed)"; tail -5 $$prefix.edit.log; \
	        failures=$$((failures + 1)); continue; }; \
	        sed -n 's/^case: /    /p' $$prefix.edit.log; \
	        [ -f $$prefix.def ] && def=$$prefix.def; [ -f $$prefix.gds ] && gds=$$prefix.gds;; esac; \
	    status=0; \
	    case $$mode in \
	    compare) output=$$($(PYTHON) scripts/layout_digest.py compare $(RELEASE_DIGEST) --def $$def --gds $$gds 2>&1);; \
	    layers) output=$$($(PYTHON) scripts/layout_digest.py layers $(RELEASE_DIGEST) $$gds 2>&1);; \
	    *) output=$$($(PYTHON) scripts/layout_digest.py --layer-names $(DIGEST_LAYERS) layers $(DIGEST_GDS) $$gds 2>&1);; \
	    esac || status=$$?; \
	    if [ $$status -eq $$want ] && echo "$$output" | grep -qF "$$expect"; then \
	        echo "digest case $$name: exit $$status as expected"; \
	        { echo "$$output" | grep -E '^(layer |  group|changed|layers:|layout digest: (FAIL|ERROR))'; \
	          echo "$$output" | grep -F -- "$$expect" | grep '^    '; } | sed 's/^/    /'; \
	    else echo "digest case $$name: WRONG (exit $$status)"; echo "$$output"; failures=$$((failures + 1)); fi; \
	    rm -f $$prefix.def $$prefix.gds; \
	done < $(DIGEST_CASES)/cases.tsv; [ $$failures -eq 0 ]

include verify.mk
include eco.mk
include grade.mk
include lanes3.mk

# CI
# Through placement, with the flow's own checks, the floorplan and scan targets and the early sign-off run on the
# placed DEF, and the bench of revision 0x02 on its patched sources; beside it the same for the 1,228.8 MHz grade
# (grade.mk) and the three-lane derivative (lanes3.mk). The three run side by side, each with its output kept
# together.
.PHONY: ci-1.2
ci:
	$(MAKE) --no-print-directory -j3 -O ci-1.2 grade-ci lanes3-ci

ci-1.2: function place
	signoff run signoff/matlock_nce.toml --early $(RESULTS)/3_place.def --out build/signoff/early
	$(MAKE) --no-print-directory verify
	$(MAKE) --no-print-directory latency-cases
	$(MAKE) --no-print-directory -f tools/power.mk power-cases
	$(MAKE) --no-print-directory eco-function

# SIGN-OFF
# The project's own checks and the whole sign-off run on the routed layout of each release, after a rebuild of every
# stage whose inputs changed. Each release runs alone as well, so that a failed run can restart from its own part.
# SIGNOFF_FLAGS is added to every whole sign-off and release run (--record, say).
SIGNOFF_FLAGS ?=

# 2.0 comes last, since its equivalence, the last step of signoff-2.0, ends inconclusive (runs/033).
signoff:
	$(MAKE) --no-print-directory signoff-1.2
	$(MAKE) --no-print-directory signoff-1.3
	$(MAKE) --no-print-directory signoff-3.0
	$(MAKE) --no-print-directory signoff-2.0

signoff-1.2: finish
	$(MAKE) --no-print-directory verify
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_STAGE=6_final
	$(MAKE) --no-print-directory -f tools/power.mk power
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory latency

# RELEASE
# The release bars on the build that make signoff left, each release in a folder of its own.
.PHONY: release release-1.2
release:
	$(MAKE) --no-print-directory release-1.2
	$(MAKE) --no-print-directory release-1.3
	$(MAKE) --no-print-directory release-2.0
	$(MAKE) --no-print-directory release-3.0

release-1.2:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/release

# CAPTURE MASK
# The registers that capture across hclk and clk in shift mode with scan_en low, whose hold sign-off cuts, from the
# timing folder of the last whole sign-off run. The list of 1.2 is committed as signoff/capture_mask.tsv.
CAPTURE_SIGNOFF_DIR = build/signoff/matlock_nce
CAPTURE_LIST = signoff/capture_mask.tsv

.PHONY: capture-mask
capture-mask:
	SIGNOFF_DIR=$(CAPTURE_SIGNOFF_DIR) CORNER=SS SCAN_CHAINS=$(RESULTS)/scan_chains.txt \
	MASK_LIST=$(CAPTURE_LIST) LAYOUT="$(CAPTURE_LAYOUT)" \
	openroad -no_splash -no_init -threads $(THREADS) -exit scripts/capture_mask.tcl

# SCAN ENABLE TIMING
# The worst setup and hold of scan_en to the SE pins of each clock in shift mode, at SS and FF, from the timing
# folder of the last whole sign-off run.
.PHONY: scan-enable-timing
scan-enable-timing:
	for corner in SS FF; do SIGNOFF_DIR=build/signoff/matlock_nce CORNER=$$corner \
	    openroad -no_splash -no_init -threads $(THREADS) -exit scripts/scan_enable_timing.tcl || exit 1; done

# PICTURE
# doc/layout.png is drawn from the final DEF.
picture: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/6_final.def PICTURE=doc/layout.png openroad -exit -no_init flow/picture.tcl

clean:
	rm -rf $(BUILD) $(ECO_DIR)

FORCE:

# SETUP BY UNIT
# Endpoints below UNIT_MARGIN ps by unit, each unit's worst path with cells and Vt, and the accumulator's loop, on the
# database of UNIT_STAGE (scripts/unit_paths.tcl).
UNIT_STAGE ?= 3_place
UNIT_MARGIN ?= 0
UNIT_PARASITICS ?= placement
.PHONY: unit-paths
unit-paths:
	UNIT_STAGE=$(UNIT_STAGE) UNIT_MARGIN=$(UNIT_MARGIN) UNIT_PARASITICS=$(UNIT_PARASITICS) \
	UNIT_REPORT=$(abspath $(REPORTS))/$(UNIT_STAGE)_units.rpt $(ORFS) run RUN_SCRIPT=scripts/unit_paths.tcl \
	    RUN_LOG_NAME_STEM=$(UNIT_STAGE)_units
	@sed -n '1,/^$$/p' $(REPORTS)/$(UNIT_STAGE)_units.rpt
