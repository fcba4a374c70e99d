# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(FLOW_DIR)scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)post_resize.tcl
# Spare flops on the gated clock of the nearest unit (unit), or behind a spare clock gate of their own in each group
# (gate). On the netlist of release 1.1 the own power check gave 0.417 mW idle and 31.48 mW at full load with unit,
# and 0.880 and 31.80 mW with gate (0.403 and 31.03 mW without spares): the 70 spare gates' clock pins and the tree
# that reaches them across the core run while the block idles.
export SPARE_CLOCK = unit
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)post_detail_place.tcl
