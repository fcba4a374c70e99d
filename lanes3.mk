# RELEASE 3.0
# The three-lane derivative is a new hard macro of revision 0x02 at LANES = 3 and 904 ps. Its RTL, bench and model are
# the copies of make eco-sources with the derivative's own patch on top, which sets LANES = 3 as the top's default,
# and its build folder is build/lanes3. Its outline and pin places are its own (flow/config_lanes3.mk).
LANES3_DIR ?= build/lanes3
LANES3_SOURCES = $(LANES3_DIR)/src
LANES3_DESIGN = $(LANES3_DIR)/design.json
LANES3_BUILD = $(LANES3_DIR)/flow
LANES3_RESULTS = $(LANES3_BUILD)/results
LANES3_REPORTS = $(LANES3_BUILD)/reports
LANES3_PATCHES = $(ECO_PATCHES) lanes3/rtl.patch

LANES3_MAKE = $(MAKE) --no-print-directory BUILD=$(LANES3_BUILD) DESIGN_JSON=$(LANES3_DESIGN) \
    FLOW_CONFIG=flow/config_lanes3.mk CTS_HOOKS="flow/post_cts_lanes3.tcl flow/ready_clock.tcl"

.PHONY: lanes3-sources lanes3-synth lanes3-floorplan lanes3-place lanes3-cts lanes3-grt lanes3-route lanes3-finish \
    lanes3-unit-paths

# SOURCES
lanes3-sources: $(LANES3_DESIGN)

$(LANES3_DIR)/stamps/sources: FORCE
	$(call stamp,design.json $(shell $(PYTHON) scripts/eco_sources.py design.json --list) $(LANES3_PATCHES) \
	    scripts/eco_sources.py lanes3.mk)

$(LANES3_DESIGN): $(LANES3_DIR)/stamps/sources
	rm -rf $(LANES3_SOURCES) $@ $@.new
	$(PYTHON) scripts/eco_sources.py design.json --to $(LANES3_SOURCES) --write $@.new
	@for patch in $(LANES3_PATCHES); do \
	    echo "lanes3 sources: $$patch"; \
	    patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(LANES3_SOURCES) < $$patch || { rm -f $@.new; exit 1; }; \
	done
	mv $@.new $@

# LAYOUT
lanes3-synth: lanes3-sources
	$(LANES3_MAKE) synth
lanes3-floorplan: lanes3-sources
	$(LANES3_MAKE) floorplan
lanes3-place: lanes3-sources
	$(LANES3_MAKE) place
lanes3-cts: lanes3-sources
	$(LANES3_MAKE) cts
lanes3-grt: lanes3-sources
	$(LANES3_MAKE) $(LANES3_RESULTS)/5_1_grt.odb
lanes3-route: lanes3-sources
	$(LANES3_MAKE) route
lanes3-finish: lanes3-sources
	$(LANES3_MAKE) finish
lanes3-unit-paths: lanes3-sources
	$(LANES3_MAKE) unit-paths

# OWN CHECKS
# Clock-gated and SLVT shares of the derivative's synthesis, its own floorplan (outline, macros and every pin on its
# side), the four-state reset check, the scan check and routed shift simulation on its own chains, the power check with
# the three-lane floor and limits, and the layout account of revision 0x02 with its spares.
LANES3_SIGNOFF_CONFIG = signoff/matlock_nce_lanes3.toml
LANES3_SIGNOFF_OUT = build/signoff/matlock_nce_lanes3
LANES3_LIMITS = signoff/matlock_nce_lanes3.limits.toml
# Three lanes take 384 elements in a 1,024-cycle window at full rate. A full-load window must take 95% of that, which a
# two-lane part (256) cannot.
LANES3_POWER_OPTIONS = --min-full-elements 365 --max-full-mw 47.4 --max-idle-mw 0.55

.PHONY: lanes3-shares lanes3-floorplan-check lanes3-checks lanes3-power-case lanes3-equiv lanes3-views \
    lanes3-views-check lanes3-capture-mask lanes3-picture lanes3-function lanes3-ci signoff-3.0 release-3.0

lanes3-shares:
	$(PYTHON) scripts/netlist_shares.py $(LANES3_RESULTS)/1_synth.v

lanes3-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py --netlist $(LANES3_RESULTS)/1_synth.v --config flow/config_lanes3.mk \
	    $(LANES3_RESULTS)/$(LANES3_FLOORPLAN_STAGE).def

LANES3_FLOORPLAN_STAGE ?= 6_final

lanes3-checks: lanes3-shares lanes3-floorplan-check lanes3-power-case
	$(MAKE) --no-print-directory -f tools/reset_check.mk reset-check RESET_DESIGN=$(LANES3_DESIGN) \
	    RESET_NETLIST=$(LANES3_RESULTS)/1_synth.v RESET_DIR=$(LANES3_DIR)/reset "RESET_ID=32'h4E43_4502"
	$(MAKE) --no-print-directory scan-check SCAN_RESULTS=$(LANES3_RESULTS) SCAN_STAGE=6_final
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_RESULTS=$(LANES3_RESULTS) SCAN_STAGE=6_final \
	    SCAN_DIR=$(LANES3_DIR)/scan/6_final
	$(MAKE) --no-print-directory -f tools/power.mk power POWER_RESULTS=$(LANES3_RESULTS) POWER_DIR=$(LANES3_DIR)/power \
	    POWER_OPTIONS="$(LANES3_POWER_OPTIONS)"
	$(MAKE) --no-print-directory account ACCOUNT_DB=$(LANES3_RESULTS)/6_final.odb ACCOUNT_REVISION=0x02 \
	    ACCOUNT_REPORT=$(LANES3_REPORTS)/6_final_account.txt ACCOUNT_LISTING=$(LANES3_REPORTS)/6_final_cells.tsv \
	    ACCOUNT_LOG=$(LANES3_BUILD)/logs/6_final_account.log

# The power check with the derivative's floor must fail on the full-load logs of a two-lane netlist (tests/cases).
LANES3_POWER_CASE_RUNS = full_1 full_2 idle_1 idle_2 drained_1 drained_2

lanes3-power-case:
	@status=0; output=$$($(PYTHON) scripts/check_power.py --clock-period 904 $(LANES3_POWER_OPTIONS) \
	    $(foreach run,$(LANES3_POWER_CASE_RUNS),--run $(subst _, ,$(run)) tests/cases/check_power/$(run).rpt \
	    tests/cases/check_power/$(run).log) 2>&1) || status=$$?; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -qF "full_1: 256 elements in the window, below the 365"; then \
	    echo "lanes3 power case two_lanes: exit 1 as expected"; echo "$$output" | grep '^FAIL' | sed 's/^/    /'; \
	else echo "lanes3 power case two_lanes: WRONG (exit $$status)"; echo "$$output"; exit 1; fi

# EQUIVALENCE
# The derivative's netlist of LANES3_EQUIV_STAGE (the routed one at sign-off, the placed one in CI) against its RTL.
LANES3_EQUIV_STAGE ?= 6_final
LANES3_EQUIV = -f tools/equiv.mk EQUIV_DESIGN=$(LANES3_DESIGN) EQUIV_RESULTS=$(LANES3_RESULTS) \
    EQUIV_ODB=$(LANES3_RESULTS)/$(LANES3_EQUIV_STAGE).odb EQUIV_SDC=$(FLOW_SDC) EQUIV_WORK=$(LANES3_DIR)/equiv

lanes3-equiv: lanes3-sources
	$(MAKE) --no-print-directory $(LANES3_EQUIV) equiv

# SIGN-OFF
signoff-3.0: lanes3-finish
	$(MAKE) --no-print-directory lanes3-checks
	$(MAKE) --no-print-directory lanes3-equiv
	signoff run $(LANES3_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory latency LATENCY_BENCH=$(LANES3_SIGNOFF_OUT)/bench LATENCY_DESIGN=$(LANES3_DESIGN) \
	    LATENCY_LIMITS=$(LANES3_LIMITS)
	$(MAKE) --no-print-directory lanes3-views
	$(MAKE) --no-print-directory lanes3-views-check

release-3.0:
	signoff run $(LANES3_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/release-lanes3

# HAND-OFF VIEWS
# Written and read back as for 1.2, with the derivative's limits and its own outline and pins.
LANES3_VIEWS = $(LANES3_DIR)/views

lanes3-views:
	$(MAKE) --no-print-directory views VIEW_FLOW=$(LANES3_BUILD) VIEWS=$(LANES3_VIEWS) FLOW_CONFIG=flow/config_lanes3.mk

lanes3-views-check:
	$(MAKE) --no-print-directory views-check VIEW_FLOW=$(LANES3_BUILD) VIEWS=$(LANES3_VIEWS) \
	    VIEWS_CHECK=$(LANES3_DIR)/views_check VIEW_LIMITS=$(LANES3_LIMITS)

# CAPTURE MASK
lanes3-capture-mask:
	$(MAKE) --no-print-directory capture-mask RESULTS=$(LANES3_RESULTS) CAPTURE_SIGNOFF_DIR=$(LANES3_SIGNOFF_OUT) \
	    CAPTURE_LIST=signoff/capture_mask_lanes3.tsv CAPTURE_LAYOUT="release 3.0 layout (the derivative's final database)"

# PICTURE
lanes3-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANES3_RESULTS)/6_final.def PICTURE=doc/layout_3.0.png \
	    openroad -exit -no_init flow/picture.tcl

# CI
# What CI runs for 1.2 and the grade, on the derivative: lock, design, bench, coverage and mutants on its RTL, the flow
# through placement (whose target runs the floorplan check) with the early sign-off run, the scan check and the equivalence of the placed
# netlist.
lanes3-function: lanes3-sources
	$(MAKE) --no-print-directory function SIGNOFF_CONFIG=$(LANES3_SIGNOFF_CONFIG) FUNCTION_OUT=build/signoff/lanes3-function

lanes3-ci: lanes3-function lanes3-place
	signoff run $(LANES3_SIGNOFF_CONFIG) --early $(LANES3_RESULTS)/3_place.def --out build/signoff/lanes3-early
	$(MAKE) --no-print-directory scan-check SCAN_RESULTS=$(LANES3_RESULTS) SCAN_STAGE=3_place
	$(MAKE) --no-print-directory lanes3-equiv LANES3_EQUIV_STAGE=3_place
	$(MAKE) --no-print-directory lanes3-power-case
