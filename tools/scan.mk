# SCAN SHIFT SIMULATION
# The shift testbench on the placed netlist, or on the routed one with SCAN_STAGE=6_final.
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SCAN_RESULTS ?= build/flow/results
SCAN_STAGE ?= 3_place
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_DIR ?= build/scan/$(SCAN_STAGE)
SCAN_SEED ?= 1
SCAN_THREADS ?= 4

CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_LIBRARIES = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
    -v $(CELL_MODELS)/asap7sc7p5t_$(group).v) -v $(CELL_MODELS)/empty.v
SRAM_MODELS = model/sram/fakeram_256x128.sv model/sram/fakeram_256x64.sv model/sram/fakeram7_256x32.sv

.PHONY: scan-shift

# The kit's models are written for RVT only, and every Vt of a cell has the same function.
$(SCAN_DIR)/netlist.v: $(SCAN_RESULTS)/$(SCAN_STAGE).odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $(@D)/layout.v > $(@D)/write_netlist.tcl
	laypnr -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { cat $(@D)/write_netlist.log; exit 1; }
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(@D)/layout.v > $@

$(SCAN_DIR)/scan_probes.svh: $(SCAN_RESULTS)/$(SCAN_STAGE).def $(SCAN_CHAINS) scripts/check_scan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_scan.py $< --chains $(SCAN_CHAINS) --probes $@

scan-shift: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/scan_probes.svh
	poppy sim --threads $(SCAN_THREADS) -nospecify +incdir+$(SCAN_DIR) $(CELL_LIBRARIES) $(SRAM_MODELS) $(SCAN_DIR)/netlist.v \
	    tests/scan/scan_shift_tb.sv --top scan_shift_tb --seed $(SCAN_SEED) +seed=$(SCAN_SEED) > $(SCAN_DIR)/shift.log 2>&1; \
	    status=$$?; tail -25 $(SCAN_DIR)/shift.log; \
	    grep -q "^scan shift: .* checks passed" $(SCAN_DIR)/shift.log && [ $$status -eq 0 ]
