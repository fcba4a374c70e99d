set block [ord::get_db_block]

# INGRESS PORT PATHS
# At three lanes the port valids reach the ingress gate's enable and the three ready registers with about 3 ps to
# spare at sign-off, against the 5 ps of the targets (run 032). The gate takes the LVT cell, whose enable setup is
# 16 ps shorter than the RVT cell's at SS, and the ready registers are clocked one buffer after their leaf
# (flow/ready_clock.tcl).
set gate [$block findInst u_ingress_gate.u_cell]
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
if {$gate eq "NULL" || $gate_master eq "NULL"} {
    error "post cts: no ingress gate, or no LVT gate cell"
}
$gate swapMaster $gate_master

source $::env(FLOW_DIR)ready_clock.tcl

source $::env(FLOW_DIR)post_cts.tcl
