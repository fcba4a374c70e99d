# GLOBAL ROUTE
# The hook repairs on the global routes itself, so that hold repair can take the delay cells.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)post_global_route.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_report.tcl
