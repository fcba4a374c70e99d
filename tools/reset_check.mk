# RESET CHECK
# Four-state simulation of tests/reset on the RTL of design.json and on the synthesized netlist. Registers start
# unknown, and no control output may be unknown once the resets have reached the flops.
reset_default_goal := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
RESET_DESIGN ?= design.json
RESET_NETLIST ?= build/flow/results/1_synth.v
RESET_BENCH = tests/reset/reset_x_tb.sv
RESET_DIR ?= build/reset
RESET_THREADS ?= 2

reset_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' \
    $(RESET_DESIGN) $(1))
RESET_FILES = $(call reset_field,files)
RESET_INCLUDES = $(addprefix -I ,$(call reset_field,inc))
RESET_SRAM_MODELS = $(wildcard model/sram/*.sv)

# CELL MODELS
# The RTL instantiates the kit's clock gate and the tie and buffer cells of the ID revision, so both runs read the
# kit's models as libraries. The kit has models of the RVT cells only. The LVT and SLVT cells of the netlist behave
# alike, so copies renamed to their suffixes are made in the build folder.
RESET_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_RTL_CELL_MODELS = $(wildcard $(RESET_KIT_MODELS)/asap7sc7p5t_*.v)
RESET_CELL_COPIES = $(foreach vt,L SL,$(foreach model,$(wildcard $(RESET_KIT_MODELS)/asap7sc7p5t_*.v), \
    $(RESET_DIR)/cells/$(basename $(notdir $(model)))_$(vt).v))

# The ID that the bench expects, for a release other than 1.2
RESET_ID ?=
RESET_SIM = poppy sim --timescale 1ns/1ps --threads $(RESET_THREADS) --top reset_x_tb $(RESET_INCLUDES) \
    $(if $(RESET_ID),-D "RESET_ID=$(RESET_ID)")

# A run passes only with exit 0 and the bench's own pass line, so a crash or an empty run fails.
define reset_run
	@mkdir -p $(dir $(2))
	@status=0; $(RESET_SIM) $(1) $(RESET_BENCH) > $(2) 2>&1 || status=$$?; \
	grep -v '^\s*$$' $(2) | tail -12; \
	if [ $$status -eq 0 ] && grep -q '^1 passed, 0 failed' $(2); then echo "reset check $(3): pass"; \
	else echo "reset check $(3): FAIL (exit $$status, log $(2))"; exit 1; fi
endef

.PHONY: reset-check reset-check-rtl reset-check-netlist reset-check-mutants

reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl:
	@test -f $(RESET_DESIGN) || { echo "reset check: $(RESET_DESIGN) is missing"; exit 1; }
	@test -n "$(RESET_RTL_CELL_MODELS)" || { echo "reset check: no cell models in $(RESET_KIT_MODELS)"; exit 1; }
	$(call reset_run,$(RESET_FILES) $(RESET_SRAM_MODELS) $(addprefix -v ,$(RESET_RTL_CELL_MODELS)),$(RESET_DIR)/rtl.log,rtl)

reset-check-netlist: $(RESET_CELL_COPIES)
	@test -f $(RESET_NETLIST) || { echo "reset check: $(RESET_NETLIST) is missing, run synthesis first"; exit 1; }
	@echo "reset check netlist: $(RESET_NETLIST) of $$(date -r $(RESET_NETLIST) '+%F %T')"
	$(call reset_run,-nospecify $(RESET_NETLIST) $(RESET_SRAM_MODELS) \
	    $(addprefix -v ,$(wildcard $(RESET_KIT_MODELS)/asap7sc7p5t_*.v) $(RESET_CELL_COPIES)),$(RESET_DIR)/netlist.log,netlist)

$(RESET_DIR)/cells/%_L.v: $(RESET_KIT_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(RESET_DIR)/cells/%_SL.v: $(RESET_KIT_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# FAILURE TESTS
# Each mutant is a copy of the RTL with one change that the bench must catch: a ready register without its
# reset, a unit clock gate that closes during reset, a weight table gate that ignores the core reset, and a
# request toggle that the core reset leaves set, which replays the last write.
RESET_MUTANTS = reset-mutant-ready reset-mutant-gate reset-mutant-weights reset-mutant-replay
.PHONY: $(RESET_MUTANTS)

reset-check-mutants: $(RESET_MUTANTS)

reset-mutant-ready: export RESET_EDIT_FILE = rtl/skid_buffer.sv
reset-mutant-ready: export RESET_EDIT_OLD = in_ready <= 1'b0;
reset-mutant-ready: export RESET_EDIT_NEW =
reset-mutant-gate: export RESET_EDIT_FILE = rtl/matlock_nce.sv
reset-mutant-gate: export RESET_EDIT_OLD = .enable(rst | ingress_active)
reset-mutant-gate: export RESET_EDIT_NEW = .enable(!rst & ingress_active)
reset-mutant-weights: export RESET_EDIT_FILE = rtl/matlock_nce.sv
reset-mutant-weights: export RESET_EDIT_OLD = .enable(rst | weight_write)
reset-mutant-weights: export RESET_EDIT_NEW = .enable(weight_write)
reset-mutant-replay: export RESET_EDIT_FILE = rtl/ahb_regs.sv
reset-mutant-replay: export RESET_EDIT_OLD = assign fabric_clear = !hresetn || core_reset_h;
reset-mutant-replay: export RESET_EDIT_NEW = assign fabric_clear = !hresetn;

$(RESET_MUTANTS): reset-mutant-%:
	@rm -rf $(RESET_DIR)/mutant_$* && mkdir -p $(RESET_DIR)/mutant_$*
	@cp --parents $(RESET_FILES) $(RESET_DIR)/mutant_$*/
	@cd $(RESET_DIR)/mutant_$* && $(PYTHON) -c 'import os; path = os.environ["RESET_EDIT_FILE"]; \
	    text = open(path).read(); old = os.environ["RESET_EDIT_OLD"]; \
	    assert text.count(old) == 1, f"{path}: the text to change is not there exactly once: {old}"; \
	    open(path, "w").write(text.replace(old, os.environ["RESET_EDIT_NEW"]))'
	@status=0; $(RESET_SIM) $(addprefix $(RESET_DIR)/mutant_$*/,$(RESET_FILES)) $(RESET_SRAM_MODELS) \
	    $(addprefix -v ,$(RESET_RTL_CELL_MODELS)) $(RESET_BENCH) > $(RESET_DIR)/mutant_$*.log 2>&1 || status=$$?; \
	grep -E '^ *[0-9.]+ ns' $(RESET_DIR)/mutant_$*.log | head -3; \
	if [ $$status -ne 0 ] && grep -q '^0 passed, 1 failed' $(RESET_DIR)/mutant_$*.log; then \
	    echo "reset check mutant $*: caught"; \
	else echo "reset check mutant $*: NOT CAUGHT (exit $$status, log $(RESET_DIR)/mutant_$*.log)"; exit 1; fi

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(reset_default_goal)
