source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)

if {$::env(VIEW_STEP) eq "constraints"} {
    # CONSTRAINTS AND ABSTRACT
    # The functional mode's constraints, with the port delays set from the mean arrival on the final tree.
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    read_spef $::env(RESULTS_DIR)/6_final.spef
    write_sdc $views/matlock_nce.sdc
    write_abstract_lef -bloat_occupied_layers $views/matlock_nce.lef
} else {
    # TIMING MODEL
    # One corner per session, and no driving cell on the ports: either would be counted into every arc of the model.
    read_sdc $::env(OBJECTS_DIR)/views_undriven.sdc
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set name [dict get {slow ss fast ff} $corner]
    write_timing_model -library_name matlock_nce_$name $views/matlock_nce_$name.lib
}
