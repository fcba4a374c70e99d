# MUTANT EQUIVALENCE
# The equivalence checker on a mutant of the RTL against the RTL, from reset, with both clocks. It runs on the
# copies that scripts/prove_mutant.py leaves in build/mutants/NAME, as make -f tools/mutant_equiv.mk
# mutant-equiv MUTANT=NAME. The checker reads only the golden design as word cells, so the mutated copy is
# mapped to Yosys's gate cells first, with its undriven x bits tied low.
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
MUTANT_EQUIV_WALL_S ?= 600
MUTANT_EQUIV_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The clock gate, the tie cells and buffers of the ID revision, then the SRAMs, which come last for their units.
MUTANT_EQUIV_CELLS = $(wildcard $(MUTANT_EQUIV_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib) \
    $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(MUTANT_EQUIV_LIBS)/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*)) \
    $(foreach macro,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'), \
    $(MUTANT_EQUIV_LIBS)/$(macro).lib)
MUTANT_EQUIV_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mutant_equiv_comma := ,
mutant_equiv_space := $(subst ,, )

# The checker refuses a path through a symbolic link, and build/ is one.
MUTANT_EQUIV_DIR = $(shell mkdir -p build/mutants/$(MUTANT)/equiv && cd build/mutants/$(MUTANT)/equiv && pwd -P)

.PHONY: mutant-equiv

mutant-equiv:
	@test -n "$(MUTANT)" || { echo "mutant equivalence: give MUTANT=NAME"; exit 1; }
	@test -d build/mutants/$(MUTANT)/mutated || { echo "mutant equivalence: run the mutant proof of $(MUTANT) first"; exit 1; }
	rm -rf $(MUTANT_EQUIV_DIR)/in && mkdir -p $(MUTANT_EQUIV_DIR)/in
	cd build/mutants/$(MUTANT)/original && gatesyn ref --top matlock_nce $(addprefix --lib ,$(MUTANT_EQUIV_CELLS)) \
	    --remove-port scan_out -o $(MUTANT_EQUIV_DIR)/in/original.v $(MUTANT_EQUIV_FILES) > $(MUTANT_EQUIV_DIR)/ref.log 2>&1
	cd build/mutants/$(MUTANT)/mutated && gatesyn ref --top matlock_nce $(addprefix --lib ,$(MUTANT_EQUIV_CELLS)) \
	    --remove-port scan_out -o $(MUTANT_EQUIV_DIR)/in/mutated_coarse.v $(MUTANT_EQUIV_FILES) >> $(MUTANT_EQUIV_DIR)/ref.log 2>&1
	sed 's|{libraries}|$(MUTANT_EQUIV_CELLS)|' tools/mutant_equiv/fine.ys > $(MUTANT_EQUIV_DIR)/fine.ys
	cd $(MUTANT_EQUIV_DIR) && yosys -q -s fine.ys > fine.log 2>&1
	cp tools/mutant_equiv/job.yaml $(MUTANT_EQUIV_DIR)/job.yaml
	echo "liberty_files: [$(subst $(mutant_equiv_space),$(mutant_equiv_comma) ,$(strip $(MUTANT_EQUIV_CELLS)))]" \
	    >> $(MUTANT_EQUIV_DIR)/job.yaml
	echo "budget_wall_s: $(MUTANT_EQUIV_WALL_S)" >> $(MUTANT_EQUIV_DIR)/job.yaml
	@cd $(MUTANT_EQUIV_DIR) && start=$$(date +%s) && status=0 && \
	timeout $$(( $(MUTANT_EQUIV_WALL_S) + 300 )) eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -v 'search is at work' run.log | tail -6; \
	echo "mutant equivalence $(MUTANT): exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
