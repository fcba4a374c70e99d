source $::env(FLOW_DIR)report.tcl
report_stage 6_final

# PORT BUFFERS
source $::env(FLOW_DIR)ports.tcl
set unbuffered [unbuffered_ports]
if {[llength $unbuffered]} {
    error "final: [llength $unbuffered] ports meet logic without a buffer: [lmap port $unbuffered {$port getName}]"
}
