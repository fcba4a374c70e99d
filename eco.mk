# RELEASE 1.3
# Revision 0x02 at 904 ps, laid out anew with the flow and settings of 1.2, so that its outline and pins are those of
# 1.2. Its RTL, bench and model are copies of the 1.2 sources with the patches of eco/ applied, and its build folder
# is build/eco. Up to commit 6964365 it was a metal-only change of the 1.2 layout, made by eco/layout.mk,
# eco/patch.tsv and the scripts that they name, which stay in the tree for that layout but are no longer built.
ECO_DIR = build/eco
ECO_SOURCES = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_SIGNOFF_CONFIG = signoff/matlock_nce_eco.toml
ECO_SIGNOFF_OUT = build/signoff/matlock_nce-eco
ECO_BUILD = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_BUILD)/results
ECO_REPORTS = $(ECO_BUILD)/reports

# The Makefile's stages in the folder of 1.3, with its design file.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)

.PHONY: eco-sources eco-synth eco-place eco-finish eco-function eco-shares eco-checks eco-equiv eco-equiv-mutant \
    eco-views eco-views-check eco-capture-mask eco-picture signoff-1.3 release-1.3

# SOURCES
# A hunk that does not apply exactly, without fuzz, fails the copy. The design file is written last, so that it stands
# only beside a complete copy.
eco-sources: $(ECO_DESIGN)

$(ECO_DIR)/stamps/sources: FORCE
	$(call stamp,design.json $(shell $(PYTHON) scripts/eco_sources.py design.json --list) $(ECO_PATCHES) \
	    scripts/eco_sources.py)

$(ECO_DESIGN): $(ECO_DIR)/stamps/sources
	rm -rf $(ECO_SOURCES) $@ $@.new
	$(PYTHON) scripts/eco_sources.py design.json --to $(ECO_SOURCES) --write $@.new
	@for patch in $(ECO_PATCHES); do \
	    echo "eco sources: $$patch"; \
	    patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || { rm -f $@.new; exit 1; }; \
	done
	mv $@.new $@

# LAYOUT
eco-synth: eco-sources
	$(ECO_MAKE) synth
eco-place: eco-sources
	$(ECO_MAKE) place
eco-finish: eco-sources
	$(ECO_MAKE) finish

# CI
# The lock, design and bench checks on the patched sources.
eco-function: eco-sources
	$(MAKE) --no-print-directory function SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) FUNCTION_CHECKS=lock,design,bench \
	    FUNCTION_OUT=build/signoff/eco-function

# OWN CHECKS
# Clock-gated and SLVT shares, the floorplan, the four-state reset check, the scan check and routed shift simulation
# on the chains of 1.3, the power check and the layout account of revision 0x02 with its spares.
eco-shares:
	$(PYTHON) scripts/netlist_shares.py $(ECO_RESULTS)/1_synth.v

eco-checks: eco-shares
	$(PYTHON) scripts/check_floorplan.py --netlist $(ECO_RESULTS)/1_synth.v $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f tools/reset_check.mk reset-check RESET_DESIGN=$(ECO_DESIGN) \
	    RESET_NETLIST=$(ECO_RESULTS)/1_synth.v RESET_DIR=$(ECO_DIR)/reset "RESET_ID=32'h4E43_4502"
	$(MAKE) --no-print-directory scan-check SCAN_RESULTS=$(ECO_RESULTS) SCAN_STAGE=6_final
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_RESULTS=$(ECO_RESULTS) SCAN_STAGE=6_final \
	    SCAN_DIR=$(ECO_DIR)/scan/6_final
	$(MAKE) --no-print-directory -f tools/power.mk power POWER_RESULTS=$(ECO_RESULTS) POWER_DIR=$(ECO_DIR)/power
	$(MAKE) --no-print-directory account ACCOUNT_DB=$(ECO_RESULTS)/6_final.odb ACCOUNT_REVISION=0x02 \
	    ACCOUNT_REPORT=$(ECO_REPORTS)/6_final_account.txt ACCOUNT_LISTING=$(ECO_REPORTS)/6_final_cells.tsv \
	    ACCOUNT_LOG=$(ECO_BUILD)/logs/6_final_account.log

# EQUIVALENCE
# The routed netlist of 1.3 against the patched RTL, with the hints of a second run of its synthesis, which must give
# its netlist again. eco-equiv-mutant runs the same job on a copy of the netlist with one gate changed, which must
# fail.
ECO_EQUIV = -f tools/equiv.mk EQUIV_DESIGN=$(ECO_DESIGN) EQUIV_RESULTS=$(ECO_RESULTS) \
    EQUIV_ODB=$(ECO_RESULTS)/6_final.odb EQUIV_WORK=$(ECO_DIR)/equiv

eco-equiv: eco-sources
	$(MAKE) --no-print-directory $(ECO_EQUIV) equiv

eco-equiv-mutant: eco-sources
	$(MAKE) --no-print-directory $(ECO_EQUIV) equiv-mutant

# SIGN-OFF
signoff-1.3: eco-finish
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory eco-equiv
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory latency LATENCY_BENCH=$(ECO_SIGNOFF_OUT)/bench LATENCY_DESIGN=$(ECO_DESIGN)
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-views-check

release-1.3:
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/release-eco

# HAND-OFF VIEWS
eco-views:
	$(MAKE) --no-print-directory views VIEW_FLOW=$(ECO_BUILD) VIEWS=$(ECO_DIR)/views

eco-views-check:
	$(MAKE) --no-print-directory views-check VIEW_FLOW=$(ECO_BUILD) VIEWS=$(ECO_DIR)/views \
	    VIEWS_CHECK=$(ECO_DIR)/views_check

# CAPTURE MASK
# The chains of 1.3 hold other flops in another order than those of 1.2, and the clear of revision 0x02 starts at
# request fields held on hclk, so 1.3 has a list of its own, from its sign-off timing.
eco-capture-mask:
	$(MAKE) --no-print-directory capture-mask RESULTS=$(ECO_RESULTS) CAPTURE_SIGNOFF_DIR=$(ECO_SIGNOFF_OUT) \
	    CAPTURE_LIST=signoff/capture_mask_eco.tsv CAPTURE_LAYOUT="release 1.3 layout (the final database of 1.3)"

# PICTURE
eco-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE=doc/layout_1.3.png \
	    openroad -exit -no_init flow/picture.tcl
