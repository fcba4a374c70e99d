# RELEASE 1.3
# Revision 0x02 is a metal-only ECO on the final database of release 1.2. Its RTL, bench and model are copies of the
# 1.2 sources with the patches of eco/ applied, and its build folder is build/eco.
ECO_BUILD = build/eco
ECO_FLOW = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_FLOW)/results
ECO_SOURCES = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_PATCH = eco/patch.tsv
ECO_PATCH_NETS = $(ECO_BUILD)/patch_nets.txt
ECO_SIGNOFF_CONFIG = signoff/matlock_nce_eco.toml
ECO_SIGNOFF_OUT = build/signoff/matlock_nce-eco

# The layout stage defines $(ECO_RESULTS)/6_final.gds and writes the DEF, netlist, parasitics and database beside it.
-include eco/layout.mk

.PHONY: eco-sources eco-synth eco-layout eco-function eco-checks eco-views eco-views-check eco-capture-mask \
    signoff-1.3 release-1.3

# SOURCES
# A hunk that does not apply exactly, without fuzz, fails the copy. The design file is written last, so that it stands
# only beside a complete copy.
eco-sources: $(ECO_DESIGN)

$(ECO_BUILD)/stamps/sources: FORCE
	$(call stamp,design.json $(shell $(PYTHON) scripts/eco_sources.py design.json --list) $(ECO_PATCHES) \
	    scripts/eco_sources.py)

$(ECO_DESIGN): $(ECO_BUILD)/stamps/sources
	rm -rf $(ECO_SOURCES) $@ $@.new
	$(PYTHON) scripts/eco_sources.py design.json --to $(ECO_SOURCES) --write $@.new
	@for patch in $(ECO_PATCHES); do \
	    echo "eco sources: $$patch"; \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || { rm -f $@.new; exit 1; }; \
	done
	mv $@.new $@

# SYNTHESIS
# The patched RTL through the synthesis of 1.2, with the same script and constraints.
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) NETLIST=$(ECO_RESULTS)/1_synth.v \
	    STAMPS=$(ECO_FLOW)/stamps SYNTH_DIR=$(ECO_FLOW)/synth

# LAYOUT
eco-layout: finish eco-synth
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# PATCH NETS
# The distinct nets of the gate-level patch, which the sign-off goal on rerouted nets is held to.
$(ECO_PATCH_NETS): $(ECO_PATCH)
	@mkdir -p $(@D)
	awk -F '\t' '/^#/ || NF == 0 { next } \
	    $$3 == "" { print FILENAME ":" FNR ": no net in the third column" > "/dev/stderr"; failed = 1; exit } \
	    !seen[$$3]++ { nets++ } \
	    END { if (!failed && !nets) print FILENAME ": no nets" > "/dev/stderr"; \
	        if (failed || !nets) exit 1; print nets }' $< > $@ || { rm -f $@; exit 1; }
	@echo "eco patch: $$(cat $@) nets in $<"

# CI
# The lock, design and bench checks on the patched sources.
eco-function: eco-sources
	$(MAKE) --no-print-directory function SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) FUNCTION_CHECKS=lock,design,bench \
	    FUNCTION_OUT=build/signoff/eco-function

# OWN CHECKS
# No flop is moved or restitched by the ECO, so the scan check and the shift simulation hold the layout to the chain
# file of 1.2.
eco-checks:
	$(MAKE) --no-print-directory scan-check SCAN_RESULTS=$(ECO_RESULTS) SCAN_STAGE=6_final \
	    SCAN_CHAINS=$(RESULTS)/scan_chains.txt
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_RESULTS=$(ECO_RESULTS) SCAN_STAGE=6_final \
	    SCAN_CHAINS=$(RESULTS)/scan_chains.txt SCAN_DIR=$(ECO_BUILD)/scan/6_final
	$(MAKE) --no-print-directory -f tools/power.mk power POWER_RESULTS=$(ECO_RESULTS) POWER_DIR=$(ECO_BUILD)/power
	$(MAKE) --no-print-directory account ACCOUNT_DB=$(ECO_RESULTS)/6_final.odb ACCOUNT_PATCH=$(ECO_PATCH) \
	    ACCOUNT_REVISION=0x02 ACCOUNT_REPORT=$(ECO_FLOW)/reports/6_final_account.txt \
	    ACCOUNT_LISTING=$(ECO_FLOW)/reports/6_final_cells.tsv ACCOUNT_LOG=$(ECO_FLOW)/logs/6_final_account.log

# SIGN-OFF
signoff-1.3: eco-layout $(ECO_PATCH_NETS)
	$(MAKE) --no-print-directory eco-checks
	signoff run $(ECO_SIGNOFF_CONFIG) -D patch_nets=$$(cat $(ECO_PATCH_NETS)) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory latency LATENCY_BENCH=$(ECO_SIGNOFF_OUT)/bench LATENCY_DESIGN=$(ECO_DESIGN)

release-1.3: $(ECO_PATCH_NETS)
	signoff run $(ECO_SIGNOFF_CONFIG) -D patch_nets=$$(cat $(ECO_PATCH_NETS)) --release -j $(SIGNOFF_THREADS) \
	    --out build/signoff/release-eco $(SIGNOFF_FLAGS)

# HAND-OFF VIEWS
eco-views:
	$(MAKE) --no-print-directory views VIEW_FLOW=$(ECO_FLOW) VIEWS=$(ECO_BUILD)/views

eco-views-check:
	$(MAKE) --no-print-directory views-check VIEW_FLOW=$(ECO_FLOW) VIEWS=$(ECO_BUILD)/views \
	    VIEWS_CHECK=$(ECO_BUILD)/views_check

# CAPTURE MASK
# The clear of revision 0x02 starts at request fields held on hclk, so the ECO has a list of its own.
eco-capture-mask:
	$(MAKE) --no-print-directory capture-mask CAPTURE_SIGNOFF_DIR=$(ECO_SIGNOFF_OUT) \
	    CAPTURE_LIST=signoff/capture_mask_eco.tsv
