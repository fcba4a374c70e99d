source $::env(FLOW_DIR)report.tcl
report_stage 5_1_grt
