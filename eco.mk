# RELEASE 1.3
# Revision 0x02 is a metal-only ECO on the final database of release 1.2. Its RTL, bench and model are copies of the
# 1.2 sources with the patches of eco/ applied, and its build folder is build/eco.
ECO_DIR = build/eco
ECO_SOURCES = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_PATCH_NETS = $(ECO_DIR)/patch_nets.txt
ECO_SIGNOFF_CONFIG = signoff/matlock_nce_eco.toml
ECO_SIGNOFF_OUT = build/signoff/matlock_nce-eco

# The layout stage (make eco-layout) writes the final database, DEF, netlist, parasitics and GDS of the ECO to
# $(ECO_RESULTS) and names the layout's folders and patch list.
-include eco/layout.mk
ECO_BUILD ?= $(ECO_DIR)/flow
ECO_RESULTS ?= $(ECO_BUILD)/results
ECO_PATCH ?= eco/patch.tsv

.PHONY: eco-sources eco-synth eco-function eco-checks eco-equiv eco-timing eco-views eco-views-check \
    eco-picture eco-capture-mask signoff-1.3 release-1.3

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

# SYNTHESIS
# The patched RTL through the synthesis of 1.2, with the same script and constraints, and with the operator choices
# of the 1.2 build: synthesis is not incremental, and without them a change of the text draws the multipliers and
# adders anew, so that the ECO netlist, which keeps those of 1.2, can no longer be proved against the patched
# synthesis. The choices come from a second run of the 1.2 synthesis, which must give the release netlist again.
ECO_BASE = $(ECO_DIR)/base
ECO_CHOICES = $(ECO_BASE)/choices.txt

$(ECO_CHOICES): $(NETLIST) $(SYNTHESIZE_LIKE_INPUTS) tools/synth.tcl
	rm -rf $(ECO_BASE)
	$(MAKE) --no-print-directory synth NETLIST=$(ECO_BASE)/1_synth.v STAMPS=$(ECO_BASE)/stamps \
	    SYNTH_DIR=$(ECO_BASE)/synth SYNTHESIZE="SYNTH_CHOICES=$(abspath $@.new) $(SYNTHESIZE_LIKE)"
	@cmp -s $(ECO_BASE)/1_synth.v $(NETLIST) || { \
	    echo "eco choices: the synthesis of 1.2 no longer gives $(NETLIST)"; rm -f $@.new; exit 1; }
	@test -s $@.new || { echo "eco choices: no choices were written"; exit 1; }
	mv $@.new $@

eco-synth: eco-sources $(ECO_CHOICES)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) NETLIST=$(ECO_RESULTS)/1_synth.v \
	    STAMPS=$(ECO_BUILD)/stamps SYNTH_DIR=$(ECO_BUILD)/synth \
	    SYNTHESIZE="SYNTH_LIKE=$(abspath $(ECO_CHOICES)) $(SYNTHESIZE_LIKE)" \
	    SYNTH_INPUTS="$(SYNTHESIZE_LIKE_INPUTS) $(ECO_CHOICES)"
	@$(SYNTHESIZE_LIKE_REPORT) $(ECO_BUILD)/synth/synth.log

# PATCH NETS
# The distinct nets of the patch list, those that pins move onto and those that they leave. The layout stage routes
# exactly these again, and the sign-off goal on rerouted nets is held to their count.
ECO_PATCH_HEADER = \# instance\tpin\tnet\twas\trole

$(ECO_PATCH_NETS): $(ECO_PATCH)
	@mkdir -p $(@D)
	awk -F '\t' 'function fail(message) { print FILENAME ": " message; failed = 1; exit 1 } \
	    FNR == 1 && $$0 != "$(ECO_PATCH_HEADER)" { fail("the first line is not the header") } \
	    /^#/ || NF == 0 { next } \
	    NF < 4 || $$3 == "" || $$4 == "" { fail("line " FNR " has no net or old net") } \
	    { nets[$$3]; if ($$4 != "-") nets[$$4] } \
	    END { if (failed) exit 1; for (net in nets) count++; if (!count) fail("no nets"); print count > "$@" }' \
	    $< || { rm -f $@; exit 1; }
	@echo "eco patch: $$(cat $@) nets in $<"

# CI
# The lock, design and bench checks on the patched sources.
eco-function: eco-sources
	$(MAKE) --no-print-directory function SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) FUNCTION_CHECKS=lock,design,bench \
	    FUNCTION_OUT=build/signoff/eco-function

# OWN CHECKS
# The clock-gated and SLVT shares of the patched synthesis.
.PHONY: eco-shares
eco-shares:
	$(PYTHON) scripts/netlist_shares.py $(ECO_RESULTS)/1_synth.v

# No flop is moved or restitched by the ECO, so the scan check and the shift simulation hold the layout to the chain
# file of 1.2.
eco-checks: eco-shares
	$(PYTHON) scripts/check_floorplan.py --netlist $(ECO_RESULTS)/1_synth.v $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f tools/reset_check.mk reset-check RESET_DESIGN=$(ECO_DESIGN) \
	    RESET_NETLIST=$(ECO_RESULTS)/1_synth.v RESET_DIR=$(ECO_DIR)/reset "RESET_ID=32'h4E43_4502"
	$(MAKE) --no-print-directory scan-check SCAN_RESULTS=$(ECO_RESULTS) SCAN_STAGE=6_final \
	    SCAN_CHAINS=$(RESULTS)/scan_chains.txt
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_RESULTS=$(ECO_RESULTS) SCAN_STAGE=6_final \
	    SCAN_CHAINS=$(RESULTS)/scan_chains.txt SCAN_DIR=$(ECO_DIR)/scan/6_final
	$(MAKE) --no-print-directory -f tools/power.mk power POWER_RESULTS=$(ECO_RESULTS) POWER_DIR=$(ECO_DIR)/power
	$(MAKE) --no-print-directory account ACCOUNT_DB=$(ECO_RESULTS)/6_final.odb ACCOUNT_PATCH=$(ECO_PATCH) \
	    ACCOUNT_REVISION=0x02 ACCOUNT_REPORT=$(ECO_BUILD)/reports/6_final_account.txt \
	    ACCOUNT_LISTING=$(ECO_BUILD)/reports/6_final_cells.tsv ACCOUNT_LOG=$(ECO_BUILD)/logs/6_final_account.log

# EQUIVALENCE
# The routed netlist of the ECO against the patched RTL. The hints are the stages of the patched synthesis, built
# with the choices of 1.2 as in eco-synth, and its netlist must equal the ECO's files.synth. eco-equiv-mutant runs the
# same job on a copy of the netlist with one gate changed, which must fail.
.PHONY: eco-equiv-mutant
ECO_EQUIV = -f tools/equiv.mk EQUIV_DESIGN=$(ECO_DESIGN) EQUIV_LIKE=$(ECO_CHOICES) EQUIV_RESULTS=$(ECO_RESULTS) \
    EQUIV_ODB=$(ECO_RESULTS)/6_final.odb EQUIV_FLOW_NETLIST=$(ECO_RESULTS)/1_synth.v EQUIV_WORK=$(ECO_DIR)/equiv

eco-equiv: $(ECO_CHOICES)
	$(MAKE) --no-print-directory $(ECO_EQUIV) equiv

eco-equiv-mutant: $(ECO_CHOICES)
	$(MAKE) --no-print-directory $(ECO_EQUIV) equiv-mutant

# TIMING OF THE PATCH
# Setup and hold of every path through the patch's nets, at SS and FF in both modes, from the timing folder of the
# ECO's whole sign-off run.
eco-timing:
	for mode in func shift; do for corner in SS FF; do SIGNOFF_DIR=$(ECO_SIGNOFF_OUT) CORNER=$$corner MODE=$$mode \
	    ECO_PATCH=$(ECO_PATCH) openroad -no_splash -no_init -threads $(THREADS) -exit scripts/eco_timing.tcl \
	    > $(ECO_DIR)/timing_$${mode}_$${corner}.log 2>&1 || { tail -5 $(ECO_DIR)/timing_$${mode}_$${corner}.log; exit 1; }; \
	    grep -E 'worst|enable|PASS' $(ECO_DIR)/timing_$${mode}_$${corner}.log; done; done

# SIGN-OFF
# The ECO starts from the final database of 1.2, which the layout stage builds first.
signoff-1.3: eco-synth eco-layout $(ECO_PATCH_NETS)
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory eco-equiv
	signoff run $(ECO_SIGNOFF_CONFIG) -D patch_nets=$$(cat $(ECO_PATCH_NETS)) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory latency LATENCY_BENCH=$(ECO_SIGNOFF_OUT)/bench LATENCY_DESIGN=$(ECO_DESIGN)
	$(MAKE) --no-print-directory eco-timing

release-1.3: $(ECO_PATCH_NETS)
	signoff run $(ECO_SIGNOFF_CONFIG) -D patch_nets=$$(cat $(ECO_PATCH_NETS)) --release -j $(SIGNOFF_THREADS) \
	    --out build/signoff/release-eco

# HAND-OFF VIEWS
eco-views:
	$(MAKE) --no-print-directory views VIEW_FLOW=$(ECO_BUILD) VIEWS=$(ECO_DIR)/views

eco-views-check:
	$(MAKE) --no-print-directory views-check VIEW_FLOW=$(ECO_BUILD) VIEWS=$(ECO_DIR)/views \
	    VIEWS_CHECK=$(ECO_DIR)/views_check

# PICTURE
# KLayout's Python draws it.
PYTHON_EXE ?= /opt/eda/bin/python3

# doc/eco_nets.png shows the wires of the patch's nets and the spares in use, beside doc/layout.png.
eco-picture: $(ECO_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/work/nets.txt $(ECO_PATCH) \
	    doc/eco_nets.png --lef $(foreach macro,$(VIEW_MACROS),$(VIEW_KIT)/lef/$(macro).lef)

# CAPTURE MASK
# The clear of revision 0x02 starts at request fields held on hclk, so the ECO has a list of its own.
eco-capture-mask:
	$(MAKE) --no-print-directory capture-mask CAPTURE_SIGNOFF_DIR=$(ECO_SIGNOFF_OUT) \
	    CAPTURE_LIST=signoff/capture_mask_eco.tsv CAPTURE_LAYOUT="$(ECO_CAPTURE_LAYOUT)"

# The layout that the list's header names
ECO_CAPTURE_LAYOUT = release 1.3 layout (eco/patch.tsv on the 1.2 final database, run 020)
