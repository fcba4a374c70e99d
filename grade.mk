# RELEASE 2.0
# The 1,228.8 MHz grade is a new layout of revision 0x02 with the core clock at 813.8 ps. Its RTL, bench and model are
# the copies of make eco-sources with the grade's own patch, if any, applied on top, and its build folder is
# build/grade. It reads constraints/matlock_nce_1229.sdc in synthesis and layout, and func_1229.sdc at sign-off.
GRADE_DIR = build/grade
GRADE_SOURCES = $(GRADE_DIR)/src
GRADE_DESIGN = $(GRADE_DIR)/design.json
GRADE_BUILD = $(GRADE_DIR)/flow
GRADE_RESULTS = $(GRADE_BUILD)/results
GRADE_REPORTS = $(GRADE_BUILD)/reports
GRADE_SDC = constraints/matlock_nce_1229.sdc
GRADE_PATCHES = $(ECO_PATCHES) $(wildcard grade/rtl.patch)
# The design file names the grade's clock, and every bench run takes it, so that throughput and latency are measured
# at 813.8 ps.
GRADE_PERIOD_NS = 0.8138

# The Makefile's stages in the grade's folder, with its design file and constraints.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) FLOW_SDC=$(GRADE_SDC) \
    SYNTH_OPTIONS="$(GRADE_SYNTH_OPTIONS)" FLOW_DONT_USE="$(GRADE_DONT_USE)" $(GRADE_LAYOUT_SETTINGS) LAYOUT_EXTRA="$(GRADE_LAYOUT_SETTINGS)" \
    CTS_GATES_AT_ENABLE="$(GRADE_GATES_AT_ENABLE)" CTS_GATE_MASTER=$(GRADE_GATE_MASTER)
# The ingress gate's enable holds the three port valids, whose budget counts from the registers' clock, while the
# unit gates stand under the clock port and are clocked some 200 ps earlier. At 813.8 ps that enable missed by 20
# to 43 ps after the tree (run 023), so the gate stands by its enable's driver and takes the LVT cell, whose enable
# setup is 16 ps shorter than the RVT cell's at SS.
GRADE_GATES_AT_ENABLE = u_ingress_gate.u_cell
GRADE_GATE_MASTER = ICGx1_ASAP7_75t_L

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

# LAYOUT
grade-synth: grade-sources
	$(GRADE_MAKE) synth
grade-place: grade-sources
	$(GRADE_MAKE) place
grade-cts: grade-sources
	$(GRADE_MAKE) cts
grade-grt: grade-sources
	$(GRADE_MAKE) $(GRADE_RESULTS)/5_1_grt.odb
grade-route: grade-sources
	$(GRADE_MAKE) route
grade-finish: grade-sources
	$(GRADE_MAKE) finish
grade-unit-paths: grade-sources
	$(GRADE_MAKE) unit-paths
