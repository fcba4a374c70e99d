global_connect
set grid_options -floorplanning
source $::env(FLOW_DIR)checks.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
