# RELEASE 1.3
# Revision 0x02 is a metal-only ECO on the final database of release 1.2. Its RTL, bench and model are copies of the
# 1.2 sources with the patches of eco/ applied, and its build folder is build/eco.
ECO_BUILD = build/eco
ECO_FLOW = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_FLOW)/results
ECO_SOURCES = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)

# The layout stage defines $(ECO_RESULTS)/6_final.gds and writes the DEF, netlist, parasitics and database beside it.
-include eco/layout.mk

.PHONY: eco-sources eco-synth eco-layout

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
