# TIMING REPAIR
# As the stock step repairs on the global routes, with hold repair free to take the delay cells. Cells with slack
# then take a smaller drive.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
source $::env(FLOW_DIR)hold_repair.tcl
repair_hold
source $::env(FLOW_DIR)size_recovery.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
source $::env(FLOW_DIR)report.tcl
report_stage 5_1_grt
