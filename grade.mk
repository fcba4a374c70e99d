# RELEASE 2.0
# The 1,228.8 MHz grade is a new layout of revision 0x02 with the core clock at 813.8 ps. Its RTL, bench and model are
# the copies of make eco-sources with the grade's own patch, if any, applied on top, and its build folder is
# build/grade. It reads constraints/matlock_nce_1229.sdc in synthesis and layout, and func_1229.sdc at sign-off. Its
# netlist is a netlist ECO of release 2.0's synthesis (NETLIST ECO below).
GRADE_DIR = build/grade
GRADE_SOURCES = $(GRADE_DIR)/src
GRADE_DESIGN = $(GRADE_DIR)/design.json
GRADE_BUILD = $(GRADE_DIR)/flow
GRADE_RESULTS = $(GRADE_BUILD)/results
GRADE_REPORTS = $(GRADE_BUILD)/reports
GRADE_SDC = constraints/matlock_nce_1229.sdc
GRADE_SYNTH_SDC ?= $(GRADE_SDC)
GRADE_PATCHES = $(ECO_PATCHES) $(wildcard grade/rtl.patch)
# The design file names the grade's clock, and every bench run takes it, so that throughput and latency are measured
# at 813.8 ps.
GRADE_PERIOD_NS = 0.8138

# The Makefile's stages in the grade's folder, with its design file and constraints.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) FLOW_SDC=$(GRADE_SDC) \
    SYNTH_SDC=$(GRADE_SYNTH_SDC) SYNTH_OPTIONS="$(GRADE_SYNTH_OPTIONS)" FLOW_DONT_USE="$(GRADE_DONT_USE)" \
    $(GRADE_LAYOUT_SETTINGS) $(GRADE_FLOW_SETTINGS) LAYOUT_EXTRA="$(GRADE_LAYOUT_SETTINGS) $(GRADE_FLOW_SETTINGS)" \
    CTS_GATES_AT_ENABLE="$(GRADE_GATES_AT_ENABLE)" CTS_GATE_MASTER=$(GRADE_GATE_MASTER) \
    CTS_HOOKS="flow/post_cts_grade.tcl flow/ready_clock.tcl" $(GRADE_NETLIST_SETTINGS)
# The ingress gate's enable holds the three port valids, whose budget counts from the registers' clock, while the
# unit gates stand under the clock port and are clocked some 200 ps earlier. At 813.8 ps that enable missed by 20
# to 43 ps after the tree (run 023), so the gate stands by its enable's driver and takes a faster cell: the LVT
# cell's enable setup is 16 ps shorter than the RVT cell's at SS, and the SLVT cell's 9 ps shorter again, which the
# netlist ECO needed (run 033).
GRADE_GATES_AT_ENABLE = u_ingress_gate.u_cell
GRADE_GATE_MASTER = ICGx1_ASAP7_75t_SL
# After the tree the ready registers are clocked one buffer later (flow/post_cts_grade.tcl). The ECO stage repairs
# setup up to 8 ps and Vt recovery keeps 9 ps, since the stream and res_ready paths read up to 2.2 ps less at the
# final extraction than in those stages, as their port budgets follow the mean clock arrival anew (run 033), and
# sign-off read 0.9 ps below the flow on release 2.0 (run 025).
GRADE_FLOW_SETTINGS = POST_CTS_TCL=flow/post_cts_grade.tcl ECO_SETUP_TARGET=8 VT_RECOVERY_MARGIN=9

# NETLIST ECO
# The admission mend (run 032) changes the data cones of the three ready registers and adds the 24 port_index
# registers. Any new synthesis of the grade moved the term stages, the result unit and the accumulator by up to 30 ps
# and missed 813.8 ps, so the grade's netlist is that of release 2.0 with those cones taken from a synthesis of the
# mended RTL (scripts/netlist_splice.py), and the layout runs on it as on any netlist.
# - Base: the grade's sources with the mend taken back (grade/base_ingress.patch), synthesized as for release 2.0;
#   the netlist must be release 2.0's (grade/base_netlist.sha256). It also writes its operator choices.
# - Donor: the mended sources with those operator choices, under constraints/eco_1229.sdc, which holds the stream
#   ports' paths to the ready registers to their real budget.
# GRADE_NETLIST_ECO=0 builds a plain synthesis in GRADE_DIR instead (the base and donor themselves).
GRADE_NETLIST_ECO ?= 1
GRADE_BASE_DIR = $(GRADE_DIR)/base
GRADE_DONOR_DIR = $(GRADE_DIR)/donor
GRADE_BASE_NETLIST = $(GRADE_BASE_DIR)/flow/results/1_synth.v
GRADE_DONOR_NETLIST = $(GRADE_DONOR_DIR)/flow/results/1_synth.v
GRADE_CHOICES = $(GRADE_BASE_DIR)/choices.txt
GRADE_DONOR_SDC = constraints/eco_1229.sdc
GRADE_ECO_REGISTERS = grade/eco_registers.txt
GRADE_ECO_COUNT = 27
ifeq ($(GRADE_NETLIST_ECO),1)
GRADE_NETLIST_SETTINGS = NETLIST_SPLICE="$(PYTHON) scripts/netlist_splice.py --base $(GRADE_BASE_NETLIST) \
    --donor $(GRADE_DONOR_NETLIST) --registers $(GRADE_ECO_REGISTERS) --expect $(GRADE_ECO_COUNT)" \
    NETLIST_SPLICE_INPUTS="scripts/netlist_splice.py $(GRADE_ECO_REGISTERS) $(GRADE_BASE_NETLIST) $(GRADE_DONOR_NETLIST)"
GRADE_NETLIST_INPUTS = grade-eco-inputs
else
GRADE_NETLIST_SETTINGS =
GRADE_NETLIST_INPUTS =
endif

.PHONY: grade-sources grade-synth grade-place grade-cts grade-grt grade-route grade-finish grade-unit-paths

# SOURCES
grade-sources: $(GRADE_DESIGN)

$(GRADE_DIR)/stamps/sources: FORCE
	$(call stamp,design.json $(shell $(PYTHON) scripts/eco_sources.py design.json --list) $(GRADE_PATCHES) \
	    scripts/eco_sources.py grade.mk)

$(GRADE_DESIGN): $(GRADE_DIR)/stamps/sources
	rm -rf $(GRADE_SOURCES) $@ $@.new
	$(PYTHON) scripts/eco_sources.py design.json --to $(GRADE_SOURCES) --write $@.new \
	    --period clk=$(GRADE_PERIOD_NS) --plusarg +period_ns=$(GRADE_PERIOD_NS)
	@for patch in $(GRADE_PATCHES); do \
	    echo "grade sources: $$patch"; \
	    patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SOURCES) < $$patch || { rm -f $@.new; exit 1; }; \
	done
	mv $@.new $@

# BASE AND DONOR SYNTHESES
.PHONY: grade-eco-inputs
grade-eco-inputs: grade-sources
	$(MAKE) --no-print-directory grade-synth GRADE_DIR=$(GRADE_BASE_DIR) GRADE_NETLIST_ECO=0 \
	    GRADE_PATCHES="$(GRADE_PATCHES) grade/base_ingress.patch" SYNTHESIZE="$(SYNTHESIZE_LIKE)" \
	    SYNTH_CHOICES=$(abspath $(GRADE_CHOICES)) SYNTH_INPUTS="$(SYNTHESIZE_LIKE_INPUTS)"
	@test -s $(GRADE_CHOICES) || { echo "grade: $(GRADE_CHOICES) is missing; remove $(GRADE_BASE_DIR) and run again"; exit 1; }
	@test "$$(sha256sum < $(GRADE_BASE_NETLIST) | cut -d' ' -f1)" = "$$(grep -v '^#' grade/base_netlist.sha256 | cut -d' ' -f1)" \
	    || { echo "grade: $(GRADE_BASE_NETLIST) is not the netlist of release 2.0"; exit 1; }
	@echo "grade: the base netlist is that of release 2.0"
	$(MAKE) --no-print-directory grade-synth GRADE_DIR=$(GRADE_DONOR_DIR) GRADE_NETLIST_ECO=0 \
	    GRADE_SYNTH_SDC=$(GRADE_DONOR_SDC) SYNTHESIZE="$(SYNTHESIZE_LIKE)" SYNTH_LIKE=$(abspath $(GRADE_CHOICES)) \
	    SYNTH_INPUTS="$(SYNTHESIZE_LIKE_INPUTS) $(GRADE_CHOICES)"
	@$(SYNTHESIZE_LIKE_REPORT) $(GRADE_DONOR_DIR)/flow/synth/synth.log

# LAYOUT
grade-synth: grade-sources $(GRADE_NETLIST_INPUTS)
	$(GRADE_MAKE) synth
grade-place: grade-sources $(GRADE_NETLIST_INPUTS)
	$(GRADE_MAKE) place
grade-cts: grade-sources $(GRADE_NETLIST_INPUTS)
	$(GRADE_MAKE) cts
grade-grt: grade-sources $(GRADE_NETLIST_INPUTS)
	$(GRADE_MAKE) $(GRADE_RESULTS)/5_1_grt.odb
grade-route: grade-sources $(GRADE_NETLIST_INPUTS)
	$(GRADE_MAKE) route
grade-finish: grade-sources $(GRADE_NETLIST_INPUTS)
	$(GRADE_MAKE) finish
grade-unit-paths: grade-sources
	$(GRADE_MAKE) unit-paths

# OWN CHECKS
# Clock-gated and SLVT shares of the grade's synthesis, the floorplan (outline, macros and every pin in its box), the
# four-state reset check, the scan check and routed shift simulation on the grade's own chains, the power check on
# a copy of the power bench at 813.8 ps, and the layout account of revision 0x02 with its spares.
GRADE_SIGNOFF_CONFIG = signoff/matlock_nce_1229.toml
GRADE_SIGNOFF_OUT = build/signoff/matlock_nce_1229
GRADE_LIMITS = signoff/matlock_nce_1229.limits.toml

.PHONY: grade-shares grade-checks grade-equiv grade-equiv-mutant grade-views grade-views-check grade-lef-check \
    grade-capture-mask grade-picture grade-function grade-ci signoff-2.0 release-2.0

grade-shares:
	$(PYTHON) scripts/netlist_shares.py $(GRADE_RESULTS)/1_synth.v

grade-checks: grade-shares
	$(PYTHON) scripts/check_floorplan.py --netlist $(GRADE_RESULTS)/1_synth.v $(GRADE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f tools/reset_check.mk reset-check RESET_DESIGN=$(GRADE_DESIGN) \
	    RESET_NETLIST=$(GRADE_RESULTS)/1_synth.v RESET_DIR=$(GRADE_DIR)/reset "RESET_ID=32'h4E43_4502"
	$(MAKE) --no-print-directory scan-check SCAN_RESULTS=$(GRADE_RESULTS) SCAN_STAGE=6_final
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_RESULTS=$(GRADE_RESULTS) SCAN_STAGE=6_final \
	    SCAN_DIR=$(GRADE_DIR)/scan/6_final
	$(MAKE) --no-print-directory -f tools/power.mk power POWER_RESULTS=$(GRADE_RESULTS) POWER_DIR=$(GRADE_DIR)/power \
	    POWER_SDC=constraints/func_1229.sdc POWER_BENCH_PATCH=grade/power_tb.patch
	$(MAKE) --no-print-directory account ACCOUNT_DB=$(GRADE_RESULTS)/6_final.odb ACCOUNT_REVISION=0x02 \
	    $(if $(filter 1,$(GRADE_NETLIST_ECO)),ACCOUNT_ECO_NETLIST=$(GRADE_RESULTS)/1_synth.v) \
	    ACCOUNT_REPORT=$(GRADE_REPORTS)/6_final_account.txt ACCOUNT_LISTING=$(GRADE_REPORTS)/6_final_cells.tsv \
	    ACCOUNT_LOG=$(GRADE_BUILD)/logs/6_final_account.log

# EQUIVALENCE
# The grade's netlist of GRADE_EQUIV_STAGE (the routed one at sign-off, the placed one in CI) against the grade's RTL,
# with the hints of a second run of the grade's synthesis, which must give its netlist again.
GRADE_EQUIV_STAGE ?= 6_final
# A netlist ECO's stages come from its donor, whose operator choices and constraints the second run takes. That
# proof of the grade's netlist ECO ends inconclusive (run 033), so it is an open item and CI leaves it out.
GRADE_EQUIV = -f tools/equiv.mk EQUIV_DESIGN=$(GRADE_DESIGN) EQUIV_RESULTS=$(GRADE_RESULTS) \
    EQUIV_ODB=$(GRADE_RESULTS)/$(GRADE_EQUIV_STAGE).odb EQUIV_SDC=$(GRADE_SDC) EQUIV_WORK=$(GRADE_DIR)/equiv \
    SYNTH_OPTIONS="$(GRADE_SYNTH_OPTIONS)" FLOW_DONT_USE="$(GRADE_DONT_USE)" $(GRADE_EQUIV_ECO)
ifeq ($(GRADE_NETLIST_ECO),1)
GRADE_EQUIV_ECO = EQUIV_DESIGN=$(GRADE_DONOR_DIR)/design.json EQUIV_FLOW_NETLIST=$(GRADE_DONOR_NETLIST) \
    EQUIV_SDC=$(GRADE_DONOR_SDC) EQUIV_LIKE=$(GRADE_CHOICES)
endif

grade-equiv: grade-sources
	$(MAKE) --no-print-directory $(GRADE_EQUIV) equiv

grade-equiv-mutant: grade-sources
	$(MAKE) --no-print-directory $(GRADE_EQUIV) equiv-mutant

# SIGN-OFF
# The grade holds its outline and pins to the final layout of 1.2, so make signoff builds 1.2 first.
# The equivalence runs last, since the proof of the netlist ECO ends inconclusive (run 033) and fails the target.
signoff-2.0: grade-finish
	$(MAKE) --no-print-directory grade-checks
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory latency LATENCY_BENCH=$(GRADE_SIGNOFF_OUT)/bench LATENCY_DESIGN=$(GRADE_DESIGN) \
	    LATENCY_LIMITS=$(GRADE_LIMITS)
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory grade-views
	$(MAKE) --no-print-directory grade-views-check
	$(MAKE) --no-print-directory grade-lef-check
	$(MAKE) --no-print-directory lef-cases
	$(MAKE) --no-print-directory grade-equiv

release-2.0:
	signoff run $(GRADE_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/release-1229

# HAND-OFF VIEWS
# Written and read back as for 1.2, with the grade's limits. The LEF abstract's outline and pins must equal those of
# the 1.2 views.
GRADE_VIEWS = $(GRADE_DIR)/views

grade-views:
	$(MAKE) --no-print-directory views VIEW_FLOW=$(GRADE_BUILD) VIEWS=$(GRADE_VIEWS) FLOW_SDC=$(GRADE_SDC) \
	    VIEW_SDC_FUNC=constraints/func_1229.sdc

grade-views-check:
	$(MAKE) --no-print-directory views-check VIEW_FLOW=$(GRADE_BUILD) VIEWS=$(GRADE_VIEWS) \
	    VIEWS_CHECK=$(GRADE_DIR)/views_check VIEW_LIMITS=$(GRADE_LIMITS)

grade-lef-check:
	$(PYTHON) scripts/compare_lef.py $(VIEWS)/matlock_nce.lef $(GRADE_VIEWS)/matlock_nce.lef

# CAPTURE MASK
# The grade's chains hold other flops in another order, so it has a list of its own, from its sign-off timing.
grade-capture-mask:
	$(MAKE) --no-print-directory capture-mask RESULTS=$(GRADE_RESULTS) CAPTURE_SIGNOFF_DIR=$(GRADE_SIGNOFF_OUT) \
	    CAPTURE_LIST=signoff/capture_mask_1229.tsv CAPTURE_LAYOUT="release 2.0 layout (the grade's final database)"

# PICTURE
grade-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GRADE_RESULTS)/6_final.def PICTURE=doc/layout_2.0.png \
	    openroad -exit -no_init flow/picture.tcl

# CI
# What CI runs for 1.2, on the grade: lock, design, bench, coverage and mutants on its RTL, the flow through
# placement with the early sign-off run, and the floorplan and scan checks. The equivalence of the placed netlist is
# left out while the proof of the netlist ECO ends inconclusive (run 033).
grade-function: grade-sources
	$(MAKE) --no-print-directory function SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) FUNCTION_OUT=build/signoff/grade-function

grade-ci: grade-function grade-place
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_RESULTS)/3_place.def --out build/signoff/grade-early
	$(MAKE) --no-print-directory scan-check SCAN_RESULTS=$(GRADE_RESULTS) SCAN_STAGE=3_place

# Each line of cases.tsv names a case, the edit that makes its LEF from the reference (none for the file as it is),
# the exit that the comparison must give and a line that its output must hold. LEF_CASES_REFERENCE is the LEF of the
# 1.2 views by default. The edited files are written under build/.
LEF_CASES = tests/cases/compare_lef
LEF_CASES_REFERENCE ?= $(VIEWS)/matlock_nce.lef
LEF_CASES_DIR = build/lef_cases

.PHONY: lef-cases
lef-cases:
	@test -f $(LEF_CASES_REFERENCE) || { echo "lef cases: $(LEF_CASES_REFERENCE) is missing"; exit 1; }
	@mkdir -p $(LEF_CASES_DIR)
	@failures=0; while IFS="$$(printf '\t')" read -r name edit want expect; do \
	    $(PYTHON) $(LEF_CASES)/edit.py $$edit $(LEF_CASES_REFERENCE) $(LEF_CASES_DIR)/$$name.lef > /dev/null || { \
	        echo "lef case $$name: WRONG (the edit failed)"; failures=$$((failures + 1)); continue; }; \
	    status=0; output=$$($(PYTHON) scripts/compare_lef.py $(LEF_CASES_REFERENCE) $(LEF_CASES_DIR)/$$name.lef 2>&1) \
	        || status=$$?; \
	    if [ $$status -eq $$want ] && echo "$$output" | grep -qF "$$expect"; then \
	        echo "lef case $$name: exit $$status as expected"; echo "$$output" | grep -E '^(FAIL|compare lef: ERROR)' | \
	            cut -c1-150 | sed 's/^/    /'; \
	    else echo "lef case $$name: WRONG (exit $$status)"; echo "$$output" | tail -5; failures=$$((failures + 1)); fi; \
	    rm -f $(LEF_CASES_DIR)/$$name.lef; \
	done < $(LEF_CASES)/cases.tsv; [ $$failures -eq 0 ]
