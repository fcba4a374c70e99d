# INPUTS
# SIGNOFF_DIR is the --out folder of a sign-off timing run, CORNER is SS or FF, MODE defaults to shift.
foreach name {SIGNOFF_DIR CORNER} {
    if {![info exists ::env($name)]} {
        puts "$session_tag: $name is not set"
        exit 1
    }
}
set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "shift"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# LIBERTY
# The platform's views for the corner, with the sign-off run's own copies where it keeps them.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
        set view $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        set copy $signoff_dir/liberty[regsub {\.gz$} $view {}]
        if {[file exists $copy]} {
            read_liberty $copy
        } elseif {[file exists $view]} {
            read_liberty $view
        } else {
            puts "$session_tag: no view $view"
            exit 1
        }
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $flow_home/platforms/asap7/lib/NLDM/$macro.lib
}

# LAYOUT AND PARASITICS
foreach file [list $signoff_dir/layout/final.odb $signoff_dir/parasitics/$corner.spef] {
    if {![file exists $file]} {
        puts "$session_tag: no file $file"
        exit 1
    }
}
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/$corner.spef

# CONSTRAINTS
# The mode's SDC is read from the project's root with the tree built, as the sign-off run reads it.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $signoff_dir/parasitics/$corner.spef
