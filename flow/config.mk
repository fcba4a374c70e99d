export DESIGN_NAME = matlock_nce
export PLATFORM = asap7

export FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(FLOW_DIR)cells.mk

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_synth.v
export FLOW_SDC = constraints/matlock_nce.sdc
export SDC_FILE = $(FLOW_SDC)
export CORNER = WC
export ASAP7_USE_VT = $(FLOW_VT)
# The platform sets its own list after this file is read, so only override keeps ours.
override export DONT_USE_CELLS = $(FLOW_DONT_USE)
export ADDITIONAL_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SKIP_REPORT_METRICS = 1

# CORNERS
# Setup and hold are timed and repaired at SS and FF. The SRAMs have a typical view only, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The kit's RVT FF library of the simple cells gives XOR2, XNOR2 and HAxp5 an unconditional arc beside the two
# conditional ones that the SS library has. With both corners loaded the timer links the SS cells and drops that arc
# at FF, though it holds the shortest delays, so the flow read hold through these cells up to 5 ps longer than a
# session with the FF library alone. The flow reads a copy with the arc folded into its conditional twins
# (scripts/fold_fast_arcs.py). Sessions with FF alone, such as the FF timing model, take the kit's file.
FAST_KIT_LIBRARY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz
FAST_SLOW_TWIN = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
FAST_FOLDED_LIBRARY = $(OBJECTS_DIR)/asap7sc7p5t_SIMPLE_RVT_FF_folded.lib
FLOW_FOLD_FAST ?= 1
export FAST_LIB_FILES = $(if $(filter 1,$(FLOW_FOLD_FAST)),$(filter-out $(FAST_KIT_LIBRARY),$(BC_NLDM_LIB_FILES)) \
    $(FAST_FOLDED_LIBRARY),$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is frozen at RTL freeze. The first synthesis filled this core to 53% with an aspect of 1.25, and later
# RTL fills it more densely.
export DIE_AREA = 0 0 152.801 190.501
export CORE_AREA = 1.026 1.08 151.794 189.27
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
# The pins keep the places of release 1.0 (flow/pin_map.tsv), so the stock I/O placement does not run.
export FOOTPRINT_TCL = $(FLOW_DIR)pin_map.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)layer_rc.tcl

# REPAIR
# Pins are not swapped and no logic is rebuilt, which keeps the netlist's form for the equivalence check. Hold is
# repaired on the global routes (flow/post_global_route.tcl). On the layout of release 1.0 the hold ends that this
# stage had repaired to its margin read up to 3.8 ps less at sign-off at FF, and 2.5 ps less with the fitted wire
# values (run 012), so a margin of 9 ps leaves the 5 ps that the release asks for. The ECO stage repairs what fails.
export SKIP_PIN_SWAP = 1
export HOLD_SLACK_MARGIN = 9

# Cells that hold repair alone may take (flow/hold_repair.tcl)
export HOLD_BUFFER_CELLS = HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(FLOW_DIR)place.mk
include $(FLOW_DIR)cts.mk
include $(FLOW_DIR)route.mk
