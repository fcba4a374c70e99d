# FUNCTION
# The bench on the RTL with its coverage and mutants, from the sources alone.
SIGNOFF_CONFIG = signoff/matlock_nce.toml
SIGNOFF_THREADS ?= 8

.PHONY: function shares scan-check verify

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/function

# OWN CHECKS
# Clock-gated flop share and SLVT share of the synthesized netlist.
shares: $(NETLIST)
	$(PYTHON) scripts/netlist_shares.py $(NETLIST)

# Scan chains of the placed design against the chain file that the stitch wrote.
scan-check: $(RESULTS)/3_place.odb
	$(PYTHON) scripts/check_scan.py $(RESULTS)/3_place.def --chains $(RESULTS)/scan_chains.txt

# Equivalence, the four-state reset check and the scan shift simulation, after placement.
verify: scan-check shares
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv
	$(MAKE) --no-print-directory -f tools/reset_check.mk reset-check
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift

# Latency of every bench run without backpressure, from the run logs of the whole sign-off run, and the checker's
# own cases.
LATENCY_BENCH ?= build/signoff/matlock_nce/bench
LATENCY_CASES = tests/cases/check_latency

.PHONY: latency latency-cases

latency:
	$(PYTHON) scripts/check_latency.py $(LATENCY_BENCH)

latency-cases:
	@failures=0; while IFS="$$(printf '\t')" read -r name want expect; do \
	    status=0; output=$$($(PYTHON) scripts/check_latency.py $(LATENCY_CASES)/$$name \
	        --design $(LATENCY_CASES)/design.json --limits $(LATENCY_CASES)/limits.toml 2>&1) || status=$$?; \
	    if [ $$status -eq $$want ] && echo "$$output" | grep -qF "$$expect"; then \
	        echo "latency case $$name: exit $$status as expected"; \
	    else echo "latency case $$name: WRONG (exit $$status)"; echo "$$output"; failures=$$((failures + 1)); fi; \
	done < $(LATENCY_CASES)/cases.tsv; [ $$failures -eq 0 ]
