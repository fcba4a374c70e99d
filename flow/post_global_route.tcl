# HELD CELLS
# The repairs below leave the spare and revision cells and the spares' tie nets alone only while they are dont_touch.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_|u_regs\.g_revision)} [$inst getName]] && ![$inst isDoNotTouch]} {
        error "post global route: [$inst getName] is not dont_touch"
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_g[0-9]+_low$} [$net getName]] && ![$net isDoNotTouch]} {
        error "post global route: net [$net getName] is not dont_touch"
    }
}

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
