# METAL-ONLY ECO
# Revision 0x02 on the 1.2 final database. The start is checked against the committed digest of release 1.2, the
# patch list moves pins onto spare cells and ties, and the changed nets alone are routed on M1 to M5 while every other
# wire is held. The finish stage then writes the final database, netlist, parasitics and GDS as for 1.2.
ECO_BUILD = build/eco/flow
ECO_RESULTS = $(ECO_BUILD)/results
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_WORK = $(ECO_BUILD)/work
ECO_PATCH = eco/patch.tsv
ECO_DIGEST = eco/release-1.2.digest
ECO_LEFS = $(VIEW_LEFS)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_BUILD) \
       RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_BUILD)/logs OBJECTS_DIR=$(ECO_BUILD)/objects \
       NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE)

.PHONY: eco-layout eco-start
eco-layout: $(ECO_RESULTS)/6_final.gds

# START
# The stage refuses any start other than the released 1.2 layout.
ECO_START_CHECK = $(PYTHON) scripts/layout_digest.py compare $(ECO_DIGEST) --def $(RESULTS)/6_final.def \
    --gds $(RESULTS)/6_final.gds

eco-start: $(RESULTS)/6_final.gds
	$(ECO_START_CHECK)

$(STAMPS)/eco_edit: FORCE
	$(call stamp,$(RESULTS)/6_final.odb $(ECO_DIGEST) $(ECO_PATCH) eco/edit.tcl eco/layout.mk)

$(ECO_WORK)/edit.def: $(STAMPS)/eco_edit $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	$(ECO_START_CHECK)
	ECO_START_DB=$(RESULTS)/6_final.odb ECO_PATCH=$(ECO_PATCH) ECO_NETS=$(ECO_WORK)/nets.txt \
	ECO_DONT_TOUCH=$(ECO_WORK)/dont_touch.tsv ECO_EDIT_DEF=$@ \
	$(LAYOUT_RUN) eco/edit.tcl > $(ECO_WORK)/edit.log 2>&1 || { tail -20 $(ECO_WORK)/edit.log; exit 1; }
	@grep '^eco:' $(ECO_WORK)/edit.log

# ROUTE
$(STAMPS)/eco_route: $(STAMPS)/eco_edit FORCE
	$(call stamp,$(STAMPS)/eco_edit eco/route.tcl)

$(ECO_WORK)/routed.def: $(STAMPS)/eco_route $(ECO_WORK)/edit.def
	ECO_THREADS=$(THREADS) ECO_LEFS="$(ECO_LEFS)" ECO_EDIT_DEF=$(ECO_WORK)/edit.def ECO_NETS=$(ECO_WORK)/nets.txt \
	ECO_DRC_REPORT=$(ECO_WORK)/route_drc.rpt ECO_ROUTED_DEF=$@ \
	$(LAYOUT_RUN) eco/route.tcl > $(ECO_WORK)/route.log 2>&1 || { tail -20 $(ECO_WORK)/route.log; exit 1; }
	@grep -E '^eco:|GRT-0018|GRT-0014|DRT-0199' $(ECO_WORK)/route.log | tail -4
	@if grep -q . $(ECO_WORK)/route_drc.rpt; then echo "eco: the router left violations"; rm -f $@; exit 1; fi

# SPLICE AND FINISH
# The routed nets replace their unrouted entries in the edited DEF, which still holds every other wire as it was.
$(STAMPS)/eco_finish: $(STAMPS)/eco_route FORCE
	$(call stamp,$(STAMPS)/eco_route scripts/splice_def.py eco/final.tcl flow/final_report.tcl)

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_finish $(ECO_WORK)/routed.def
	@mkdir -p $(@D) $(ECO_BUILD)/objects
	$(PYTHON) scripts/splice_def.py $(ECO_WORK)/edit.def $(ECO_WORK)/routed.def $(ECO_WORK)/nets.txt $(ECO_WORK)/spliced.def
	ECO_LEFS="$(ECO_LEFS)" ECO_SPLICED_DEF=$(ECO_WORK)/spliced.def ECO_DONT_TOUCH=$(ECO_WORK)/dont_touch.tsv \
	ECO_FINAL_DB=$@ $(LAYOUT_RUN) eco/final.tcl > $(ECO_WORK)/final.log 2>&1 || { tail -20 $(ECO_WORK)/final.log; exit 1; }
	@grep '^eco:' $(ECO_WORK)/final.log
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	cp $(FAST_FOLDED_LIBRARY) $(ECO_BUILD)/objects/

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	@cat $(ECO_REPORTS)/6_final_summary.rpt
