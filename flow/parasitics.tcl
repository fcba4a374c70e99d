# ROUTED PARASITICS
# On the same rules, the layout tool's own extraction reads 10% more capacitance than the open extractor that
# sign-off runs, 24% more on the shortest nets and 19% more per micron on M2. On the layout of run 005 that put the
# worst 100 setup endpoints at SS 5 ps below sign-off. Routed layouts are therefore extracted by the open extractor,
# from a DEF, as at sign-off.
proc extract_routed {def spef} {
    set log $::env(LOG_DIR)/[file rootname [file tail $spef]]_extract.log
    file delete $spef
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set script [file join $::env(FLOW_DIR) extract.tcl]
    set failed [catch {exec openroad -no_splash -threads $::env(NUM_CORES) -exit $script >& $log}]
    if {$failed || ![file exists $spef]} {
        error "extraction of $def failed, see $log"
    }
    read_spef $spef
}
