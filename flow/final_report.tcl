source $::env(FLOW_DIR)parasitics.tcl
extract_routed $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.spef

source $::env(FLOW_DIR)report.tcl
report_stage 6_final

# ENDPOINTS
# The worst endpoints of setup at SS and of hold at FF, for the comparison with sign-off's timing.
set endpoints [open $::env(REPORTS_DIR)/6_final_endpoints.tsv w]
foreach {check corner delay} {setup slow max hold fast min} {
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
                     -sort_by_slack] {
        puts $endpoints [join [list $check $corner [format %.3f [get_property $end slack]] \
                                   [get_full_name [get_property $end endpoint]]] \t]
    }
}
close $endpoints

# PORT BUFFERS
source $::env(FLOW_DIR)ports.tcl
set unbuffered [unbuffered_ports]
if {[llength $unbuffered]} {
    error "final: [llength $unbuffered] ports meet logic without a buffer: [lmap port $unbuffered {$port getName}]"
}
