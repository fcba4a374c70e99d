global_connect

# PLACEMENT
set violations $::env(REPORTS_DIR)/3_place_violations.rpt
file delete $violations
if {[catch {check_placement -verbose -report_file_name $violations} message] || ([file exists $violations] && [file size $violations])} {
    error "placement is not legal, see $violations"
}
source $::env(FLOW_DIR)checks.tcl

# TIMING
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/3_place_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/3_place_hold_ends.rpt
report_wns -digits 1 > $reports/3_place_summary.rpt
report_tns -digits 1 >> $reports/3_place_summary.rpt
report_worst_slack -min -digits 1 >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt

write_def $::env(RESULTS_DIR)/3_place.def
