source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)

if {$::env(VIEW_STEP) eq "constraints"} {
    # CONSTRAINTS
    # One mode a session, with the port delays set from the mean arrival on the final tree.
    set mode $::env(VIEW_MODE)
    set ::clock_tree_built 1
    # VIEW_SDC_FUNC and VIEW_SDC_SHIFT name each mode's constraints (a speed grade has its own func file).
    read_sdc $::env(VIEW_SDC_[string toupper $mode])
    read_spef $::env(RESULTS_DIR)/6_final.spef
    write_sdc $views/matlock_nce_$mode.sdc

    # ABSTRACT
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $views/matlock_nce.lef
    }
} else {
    # TIMING MODEL
    # One corner per session, and no driving cell on the ports: either would be counted into every arc of the model.
    read_sdc $::env(VIEW_MODEL_SDC)
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set name [dict get {slow ss fast ff} $::env(CORNERS)]
    write_timing_model -library_name matlock_nce_$name $views/matlock_nce_$name.lib
}
