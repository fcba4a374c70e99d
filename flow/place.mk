# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(FLOW_DIR)scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)post_resize.tcl
# Spare flops on a spare clock gate of their own in each group (gate), or on the gated clock of the nearest unit
# (unit), whose gate is off while the block idles
export SPARE_CLOCK = unit
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)post_detail_place.tcl
