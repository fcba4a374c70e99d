# The floorplan step repairs timing before any stage has read the list of barred cells, and would move flops off
# LVT. The list is set here first.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)scan_enable.tcl
