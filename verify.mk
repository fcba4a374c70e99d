# FUNCTION
# The bench on the RTL with its coverage and mutants, from the sources alone.
SIGNOFF_CONFIG = signoff/matlock_nce.toml
SIGNOFF_THREADS ?= 8

.PHONY: function shares scan-check shares-cases scan-cases verify

FUNCTION_CHECKS = lock,design,bench,coverage,mutants
FUNCTION_OUT = build/signoff/function

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_THREADS) --out $(FUNCTION_OUT)

# OWN CHECKS
# Clock-gated flop share and SLVT share of the synthesized netlist.
shares: $(NETLIST)
	$(PYTHON) scripts/netlist_shares.py $(NETLIST)

# Scan chains of the placed design against the chain file that the stitch wrote, or of another stage or layout
# with the settings of the shift simulation (tools/scan.mk).
SCAN_RESULTS = $(RESULTS)
SCAN_STAGE = 3_place
SCAN_CHAINS = $(SCAN_RESULTS)/scan_chains.txt

scan-check: $(SCAN_RESULTS)/$(SCAN_STAGE).odb
	$(PYTHON) scripts/check_scan.py $(SCAN_RESULTS)/$(SCAN_STAGE).def --chains $(SCAN_CHAINS)

# Each line of a cases.tsv names a case, the exit the check must give and a line that its output must hold. The
# scan cases are small placed DEFs with their chain files, written by write_cases.py in their folder.
SHARES_CASES = tests/cases/netlist_shares
SCAN_CASES = tests/cases/check_scan

shares-cases:
	@failures=0; while IFS="$$(printf '\t')" read -r name want expect; do \
	    status=0; output=$$($(PYTHON) scripts/netlist_shares.py $(SHARES_CASES)/$$name 2>&1) || status=$$?; \
	    if [ $$status -eq $$want ] && echo "$$output" | grep -qF "$$expect"; then \
	        echo "shares case $$name: exit $$status as expected"; echo "$$output" | grep '^FAIL' | sed 's/^/    /'; \
	    else echo "shares case $$name: WRONG (exit $$status)"; echo "$$output"; failures=$$((failures + 1)); fi; \
	done < $(SHARES_CASES)/cases.tsv; [ $$failures -eq 0 ]

scan-cases:
	@failures=0; while IFS="$$(printf '\t')" read -r name want expect; do \
	    status=0; output=$$($(PYTHON) scripts/check_scan.py $(SCAN_CASES)/$$name/layout.def \
	        --chains $(SCAN_CASES)/$$name/scan_chains.txt 2>&1) || status=$$?; \
	    if [ $$status -eq $$want ] && echo "$$output" | grep -qF "$$expect"; then \
	        echo "scan case $$name: exit $$status as expected"; echo "$$output" | grep '^FAIL' | sed 's/^/    /'; \
	    else echo "scan case $$name: WRONG (exit $$status)"; echo "$$output"; failures=$$((failures + 1)); fi; \
	done < $(SCAN_CASES)/cases.tsv; [ $$failures -eq 0 ]

# Equivalence, the four-state reset check and the scan shift simulation, after placement, with the cases of the
# scan and share checks.
verify: scan-check shares shares-cases scan-cases
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv
	$(MAKE) --no-print-directory -f tools/reset_check.mk reset-check
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift

# Latency of every bench run without backpressure, from the run logs of the whole sign-off run, and the checker's
# own cases.
LATENCY_BENCH ?= build/signoff/matlock_nce/bench
LATENCY_DESIGN ?= design.json
LATENCY_LIMITS ?= signoff/matlock_nce.limits.toml
LATENCY_CASES = tests/cases/check_latency

.PHONY: latency latency-cases

latency:
	$(PYTHON) scripts/check_latency.py $(LATENCY_BENCH) --design $(LATENCY_DESIGN) --limits $(LATENCY_LIMITS)

latency-cases:
	@failures=0; while IFS="$$(printf '\t')" read -r name want expect; do \
	    status=0; output=$$($(PYTHON) scripts/check_latency.py $(LATENCY_CASES)/$$name \
	        --design $(LATENCY_CASES)/design.json --limits $(LATENCY_CASES)/limits.toml 2>&1) || status=$$?; \
	    if [ $$status -eq $$want ] && echo "$$output" | grep -qF "$$expect"; then \
	        echo "latency case $$name: exit $$status as expected"; \
	    else echo "latency case $$name: WRONG (exit $$status)"; echo "$$output"; failures=$$((failures + 1)); fi; \
	done < $(LATENCY_CASES)/cases.tsv; [ $$failures -eq 0 ]

# MUTANT PROOFS
# Each patch in tests/mutants makes one mutant of the RTL. The proof compares the RTL with and without it at the
# top's ports, from reset, in the functional mode, and a counterexample is replayed on the RTL in the simulator.
# The clock gate and the SRAMs are cut at their pins, and the kit's logic cells in the RTL keep their functions.
# cases.tsv gives each patch its cut nets, its expected exit (0 proved, 1 different at the ports, 2 open) and a
# text that the summary line must hold. Noglob keeps the shell off the brackets of generate scopes.
MUTANT_CASES = tests/mutants/cases.tsv
MUTANT_TIME ?= 1800
MUTANT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_BOXES = $(wildcard $(MUTANT_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib) \
    $(foreach macro,$(call design_list,macros),$(MUTANT_LIBS)/$(macro).lib)
MUTANT_CELLS = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(MUTANT_LIBS)/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))
MUTANT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) $(wildcard model/sram/*.sv)
MUTANT_PROVE = $(PYTHON) scripts/prove_mutant.py --design $(DESIGN_JSON) --time $(MUTANT_TIME) \
    $(addprefix --boxes ,$(MUTANT_BOXES)) $(addprefix --cells ,$(MUTANT_CELLS)) $(addprefix --models ,$(MUTANT_MODELS)) \
    --simulator "$(MUTANT_SIMULATOR)"

.PHONY: mutant-proofs mutant-proof

mutant-proofs:
	@set -f; failures=0; while IFS="$$(printf '\t')" read -r name want expect options; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    status=0; output=$$($(MUTANT_PROVE) tests/mutants/$$name.patch $$options 2>&1) || status=$$?; \
	    echo "$$output" | tail -1; \
	    if [ $$status -eq $$want ] && echo "$$output" | tail -1 | grep -qF "$$expect"; then \
	        echo "mutant case $$name: exit $$status as expected"; \
	    else echo "mutant case $$name: WRONG (exit $$status, expected $$want and '$$expect')"; \
	        failures=$$((failures + 1)); fi; \
	done < $(MUTANT_CASES); [ $$failures -eq 0 ]

# One case by name, as make mutant-proof MUTANT=ingress_busy.
mutant-proof:
	@set -f; test -n "$(MUTANT)" || { echo "mutant proof: give MUTANT=NAME of a case in $(MUTANT_CASES)"; exit 1; }; \
	line=$$(grep -P '^$(MUTANT)\t' $(MUTANT_CASES)) || { echo "mutant proof: no case $(MUTANT)"; exit 1; }; \
	options=$$(echo "$$line" | cut -f4-); \
	$(MUTANT_PROVE) tests/mutants/$(MUTANT).patch $$options
