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
