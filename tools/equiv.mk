# EQUIVALENCE
# The last netlist of the CI flow against the RTL of design.json.
equiv_default_goal := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
EQUIV_DESIGN ?= design.json
# The hints come from a second run of the synthesis that the layout was made from. After a metal-only ECO that is
# the synthesis of the patched RTL with the operator choices of the base release, whose file EQUIV_LIKE names.
EQUIV_LIKE ?=
EQUIV_SYNTH_SCRIPT = $(if $(EQUIV_LIKE),tools/synth_like.tcl,tools/synth.tcl)
EQUIV_RESULTS ?= build/flow/results
# The scan chains are stitched as placement repair starts, so the global placement (3_3_place_gp.odb) still has
# open scan inputs, which the checker refuses. The detailed placement is the last database of the CI flow.
EQUIV_ODB ?= $(EQUIV_RESULTS)/3_place.odb
EQUIV_FLOW_NETLIST ?= $(EQUIV_RESULTS)/1_synth.v
EQUIV_SDC ?= constraints/matlock_nce.sdc
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800

ifndef FLOW_DONT_USE
include flow/cells.mk
endif

equiv_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
    print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else value if isinstance(value, str) else " ".join(value))' \
    $(EQUIV_DESIGN) $(1))
EQUIV_TOP = $(call equiv_field,top)
EQUIV_FILES = $(call equiv_field,files)
EQUIV_INCLUDES = $(call equiv_field,inc)
EQUIV_DEFINES = $(call equiv_field,defines)
EQUIV_MACROS = $(call equiv_field,macros)

# LIBRARIES
# The same views as synthesis: SS cells of every Vt, then the SRAMs.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
equiv_comma := ,
equiv_space := $(subst ,, )
equiv_quoted_libs = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# The checker refuses a path through a symbolic link, and build/ is one, so every step works in the real folder.
EQUIV_WORK ?= build/equiv
EQUIV_DIR = $(shell mkdir -p $(EQUIV_WORK) && cd $(EQUIV_WORK) && pwd -P)

.PHONY: equiv equiv-mutant equiv-inputs

# INPUTS
# The stages come from a second run of the flow's own synthesis script, which must give the flow's netlist again.
equiv-inputs:
	@test -f $(EQUIV_DESIGN) || { echo "equivalence: $(EQUIV_DESIGN) is missing"; exit 1; }
	@test -f $(EQUIV_ODB) || { echo "equivalence: $(EQUIV_ODB) is missing, run the flow through placement"; exit 1; }
	@test -f $(EQUIV_FLOW_NETLIST) || { echo "equivalence: $(EQUIV_FLOW_NETLIST) is missing"; exit 1; }
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/synth $(EQUIV_DIR)/mutant
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth $(EQUIV_DIR)/mutant/in

	gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -I ,$(EQUIV_INCLUDES)) \
	    $(addprefix -D ,$(EQUIV_DEFINES)) --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
	    -o $(EQUIV_DIR)/in/ref.v $(EQUIV_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@! grep -E '^stop' $(EQUIV_DIR)/in/ref.findings
	@grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings || true

	SYNTH_TOP=$(EQUIV_TOP) SYNTH_NETLIST=$(EQUIV_DIR)/synth/1_synth.v SYNTH_REPORTS=$(EQUIV_DIR)/synth \
	SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_FILES="$(EQUIV_FILES)" SYNTH_INCLUDES="$(EQUIV_INCLUDES)" \
	SYNTH_DEFINES="$(EQUIV_DEFINES)" SYNTH_SDC=$(EQUIV_SDC) SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
	SYNTH_OPTIONS="$(SYNTH_OPTIONS)" SYNTH_SETTINGS="$(SYNTH_SETTINGS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EQUIV_STAGES=$(EQUIV_DIR)/in/stages EQUIV_SYNTH_SCRIPT=$(EQUIV_SYNTH_SCRIPT) \
	SYNTH_LIKE=$(if $(EQUIV_LIKE),$(abspath $(EQUIV_LIKE))) \
	gatesyn tools/equiv/stages.tcl > $(EQUIV_DIR)/synth/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth/1_synth.v $(EQUIV_FLOW_NETLIST) || { \
	    echo "equivalence: $(EQUIV_FLOW_NETLIST) is not what the present sources synthesize to, so the layout is stale"; \
	    exit 1; }

	EQUIV_ODB=$(abspath $(EQUIV_ODB)) EQUIV_PLACED=$(EQUIV_DIR)/placed.v EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	EQUIV_MUTANT=$(EQUIV_DIR)/mutant/in/net.v \
	laypnr -exit tools/equiv/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@grep '^mutant:' $(EQUIV_DIR)/netlist.log

	cp tools/equiv/job.yaml $(EQUIV_DIR)/job.yaml
	echo "liberty_files: [$(equiv_quoted_libs)]" >> $(EQUIV_DIR)/job.yaml

# PROOF
# Only exit 0 passes. Exit 2 (no answer) and the wall-clock guard fail like a difference.
equiv: equiv-inputs
	@cd $(EQUIV_DIR) && start=$$(date +%s) && status=0 && \
	timeout $(EQUIV_WALL_S) eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -v 'search is at work' run.log | tail -8; \
	echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0

# FAILURE TEST
# The same job on a copy of the netlist with one gate changed must end in a difference (exit 1).
equiv-mutant: equiv-inputs
	@cd $(EQUIV_DIR)/mutant && cp -r ../in/ref.v ../in/ref.v.boxes ../in/stages in/ && cp ../job.yaml . && \
	start=$$(date +%s) && status=0 && \
	timeout $(EQUIV_WALL_S) eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -v 'search is at work' run.log | tail -8; \
	echo "equivalence mutant: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 1

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(equiv_default_goal)
