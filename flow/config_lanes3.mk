include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The derivative's own outline. The cells and SRAMs of its first synthesis (revision 0x02 at LANES = 3 with the
# settings of 1.2, run 027) take 17,249.8 um2 by their LEF sizes, which fill this core (161.352 x 201.690 um, 2,988
# sites by 747 rows) to 53.0%, with the core 1.250 times taller than wide. The die keeps the 1.2 margins around the
# core.
export DIE_AREA = 0 0 163.386 204.002
export CORE_AREA = 1.026 1.08 162.378 202.77

# PINS
# A new macro, so the pins are placed by side (flow/pin_sides.tcl) rather than from the 1.2 pin map.
export FOOTPRINT_TCL =
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pin_sides.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5

# REPAIR
# On the trial layout (run 027) 29 pins of a 40-load net read 321 ps of slew at sign-off against the kit's 320 ps,
# after the flow's repairs had left them just inside. The repairs of this part keep 5% inside the limit.
export SLEW_MARGIN = 5

# CLOCK TREE
# The ingress gate's cell and the ready registers' clock, for the port paths (flow/post_cts_lanes3.tcl).
export POST_CTS_TCL = $(FLOW_DIR)post_cts_lanes3.tcl
