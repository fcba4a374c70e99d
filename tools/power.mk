# IDLE AND FULL-LOAD POWER
# Poppy runs tests/power on the routed netlist at full load, idle after reset and idle after traffic, once for each
# seed, and laypnr prices each dump at the typical corner, the one that the sign-off power check uses, with the
# extracted parasitics. scripts/check_power.py then holds idle standard-cell power to 15% of full load.
power_default_goal := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
POWER_RESULTS ?= build/flow/results
POWER_STAGE ?= 6_final
POWER_DIR ?= build/power
POWER_SDC ?= constraints/func.sdc
POWER_SEEDS ?= 1 2 3
POWER_THREADS ?= 4
POWER_BENCH = tests/power/power_tb.sv
POWER_BENCH_PATCH ?=
# Further limits of the checker, such as a part's full-load floor (lanes3.mk)
POWER_OPTIONS ?=
POWER_CLOCK = clk
POWER_SESSION = tests/power/power.tcl
POWER_SCENARIOS = full idle drained
POWER_RUNS = $(foreach scenario,$(POWER_SCENARIOS),$(foreach seed,$(POWER_SEEDS),$(scenario)_$(seed)))
POWER_CASES = tests/cases/check_power

# TYPICAL LIBERTY
# Every Vt of the cells at TT, 0.7 V, 25 C, then the SRAMs' own views, which are typical only.
POWER_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_CELL_GROUPS = AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz \
    SEQ_%_TT_nldm_220123.lib SIMPLE_%_TT_nldm_211120.lib.gz
POWER_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,$(POWER_CELL_GROUPS),\
    $(POWER_LIBERTY_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(POWER_LIBERTY_DIR)/$(macro).lib)

# CELL MODELS
# The kit's models are written for RVT only, and every Vt of a cell has the same function. The SRAM models hold
# their output when idle, so that no unknown value enters the activity.
POWER_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_CELL_LIBRARIES = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
    SIMPLE_RVT_TT_201020,-v $(POWER_CELL_MODELS)/asap7sc7p5t_$(group).v) -v $(POWER_CELL_MODELS)/empty.v
POWER_SRAM_MODELS = tests/power/fakeram_hold.sv

power_scenario = $(word 1,$(subst _, ,$*))
power_seed = $(word 2,$(subst _, ,$*))

# PATCHED BENCH
# A speed grade simulates a copy of the locked bench with its own patch, which changes its clock and nothing else. The
# patch applies to a fresh copy and fails on any hunk that does not match exactly, reversed ones included. The lines
# that it changed are printed.
ifneq ($(POWER_BENCH_PATCH),)
POWER_SIM_BENCH = $(POWER_DIR)/bench/$(POWER_BENCH)

$(POWER_SIM_BENCH): $(POWER_BENCH) $(POWER_BENCH_PATCH)
	rm -rf $(POWER_DIR)/bench
	mkdir -p $(@D)
	cp $(POWER_BENCH) $@
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(POWER_DIR)/bench < $(POWER_BENCH_PATCH) \
	    || { rm -f $@; exit 1; }
	@diff $(POWER_BENCH) $@ | grep '^[<>]' | sed 's/^/    /'
else
POWER_SIM_BENCH = $(POWER_BENCH)
endif

.PHONY: power power-cases
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).vcd)

# Every window's period must equal that of the core clock in POWER_SDC, as laypnr reads it on the layout.
power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt)
	@{ for file in $(POWER_LIBERTY); do echo "read_liberty $$file"; done; \
	  echo "read_db $(POWER_RESULTS)/$(POWER_STAGE).odb"; echo "read_sdc $(POWER_SDC)"; \
	  echo 'puts "clock period: [get_property [get_clocks $(POWER_CLOCK)] period]"'; } > $(POWER_DIR)/clock_period.tcl
	laypnr -exit $(POWER_DIR)/clock_period.tcl > $(POWER_DIR)/clock_period.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/clock_period.log; exit 1; }
	$(PYTHON) scripts/check_power.py --clock $(POWER_CLOCK) $(POWER_OPTIONS) \
	    --clock-period "$$(sed -n 's/^clock period: //p' $(POWER_DIR)/clock_period.log)" $(foreach run,$(POWER_RUNS),\
	    --run $(subst _, ,$(run)) $(POWER_DIR)/$(run).rpt $(POWER_DIR)/$(run).log)

$(POWER_DIR)/netlist.v: $(POWER_RESULTS)/$(POWER_STAGE).odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $(@D)/layout.v > $(@D)/write_netlist.tcl
	laypnr -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { cat $(@D)/write_netlist.log; exit 1; }
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(@D)/layout.v > $@

# The dump holds every cell pin (two levels below the bench), so each pin has its own activity. Flops start at
# random values, as in silicon, because the datapath has no reset and idle leakage would otherwise be priced on
# unknown states. Each seed opens its window 512 cycles later than the one before.
$(POWER_DIR)/%.vcd: $(POWER_DIR)/netlist.v $(POWER_SIM_BENCH) $(POWER_SRAM_MODELS)
	@echo "power simulation $(power_scenario), seed $(power_seed)"
	@status=0; poppy sim --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) -nospecify \
	    -initreg random:$(power_seed) $(POWER_CELL_LIBRARIES) \
	    $(POWER_SRAM_MODELS) $(POWER_DIR)/netlist.v $(POWER_SIM_BENCH) --top power_tb --seed $(power_seed) \
	    +scenario=$(power_scenario) +warmup=$$((1024 + 512 * $(power_seed))) +vcd=$@ +dump_depth=2 \
	    > $(POWER_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E '^power|Error|error' $(POWER_DIR)/$*.log | head -12; \
	if [ $$status -eq 0 ] && grep -q '^power $(power_scenario): pass' $(POWER_DIR)/$*.log; then \
	    echo "power simulation $*: pass"; \
	else echo "power simulation $*: FAIL (exit $$status, log $(POWER_DIR)/$*.log)"; rm -f $@; exit 1; fi

$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.vcd $(POWER_SESSION) $(POWER_RESULTS)/$(POWER_STAGE).odb \
    $(POWER_RESULTS)/$(POWER_STAGE).spef $(POWER_SDC)
	@for file in $(POWER_LIBERTY); do test -f $$file || { echo "power: $$file is missing"; exit 1; }; done
	@echo "power session $*: $(POWER_STAGE) at the typical corner, log $(POWER_DIR)/$*.session.log"
	@POWER_SCENARIO=$(power_scenario) POWER_SEED=$(power_seed) POWER_VCD=$< POWER_SCOPE=power_tb/dut \
	POWER_REPORT=$@ POWER_THREADS=$(POWER_THREADS) POWER_ODB=$(POWER_RESULTS)/$(POWER_STAGE).odb \
	POWER_SPEF=$(POWER_RESULTS)/$(POWER_STAGE).spef POWER_SDC=$(POWER_SDC) POWER_LIBERTY="$(POWER_LIBERTY)" \
	laypnr -exit $(POWER_SESSION) > $(POWER_DIR)/$*.session.log 2>&1 || { tail -20 $(POWER_DIR)/$*.session.log; rm -f $@; exit 1; }

# SPARES' PART
# laypnr prices the spare cells and their ties, and the spare flops alone, on the first seed of each scenario.
.PHONY: power-spares
power-spares: $(foreach scenario,$(POWER_SCENARIOS),$(POWER_DIR)/$(scenario)_1.rpt)
	@for scenario in $(POWER_SCENARIOS); do \
	    POWER_VCD=$(POWER_DIR)/$${scenario}_1.vcd POWER_SCOPE=power_tb/dut POWER_THREADS=$(POWER_THREADS) \
	    POWER_ODB=$(POWER_RESULTS)/$(POWER_STAGE).odb POWER_SPEF=$(POWER_RESULTS)/$(POWER_STAGE).spef \
	    POWER_SDC=$(POWER_SDC) POWER_LIBERTY="$(POWER_LIBERTY)" laypnr -exit tests/power/spare_power.tcl \
	        > $(POWER_DIR)/$${scenario}_1.spares.log 2>&1 || { tail -5 $(POWER_DIR)/$${scenario}_1.spares.log; exit 1; }; \
	    grep '^spare power:' $(POWER_DIR)/$${scenario}_1.spares.log; \
	done

# FAILURE CASES
# Each line of cases.tsv names a case, the exit the checker must give, a line that its output must hold, the SDC's
# clk period in ps, and the runs as scenario, seed, report and simulation log.
power-cases:
	@failures=0; while IFS="$$(printf '\t')" read -r name want expect period runs; do \
	    arguments=$$(echo "$$runs" | awk -v dir=$(POWER_CASES) '{ for (i = 1; i <= NF; i += 4) \
	        printf "--run %s %s %s/%s %s/%s ", $$i, $$(i + 1), dir, $$(i + 2), dir, $$(i + 3) }'); \
	    status=0; output=$$($(PYTHON) scripts/check_power.py --clock-period "$$period" $$arguments 2>&1) || status=$$?; \
	    if [ $$status -eq $$want ] && echo "$$output" | grep -qF "$$expect"; then \
	        echo "power case $$name: exit $$status as expected"; echo "$$output" | grep '^FAIL' | sed 's/^/    /'; \
	    else echo "power case $$name: WRONG (exit $$status)"; echo "$$output"; failures=$$((failures + 1)); fi; \
	done < $(POWER_CASES)/cases.tsv; [ $$failures -eq 0 ]

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(power_default_goal)
