set block [ord::get_db_block]

# INGRESS PORT PATHS
# At 813.8 ps the netlist ECO of the admission mend left the stream valids 3 ps to spare at the ready registers after
# the finish stage (run 033). They are clocked one buffer after their leaf (flow/ready_clock.tcl); the ingress gate's
# SLVT cell is set before the tree (grade.mk).
source $::env(FLOW_DIR)ready_clock.tcl

source $::env(FLOW_DIR)post_cts.tcl
