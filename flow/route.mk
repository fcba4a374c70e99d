# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)post_global_route.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_report.tcl
