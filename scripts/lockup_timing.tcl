suppress_message STA 1212

# INPUTS
# SIGNOFF_DIR is the --out folder of a sign-off timing run, CORNER is SS or FF, MODE defaults to shift.
foreach name {SIGNOFF_DIR CORNER} {
    if {![info exists ::env($name)]} {
        puts "lockup timing: $name is not set"
        exit 1
    }
}
set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "shift"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# LIBERTY
# The platform's views for the corner, in their releases. The sign-off run keeps its own copies of some of them (clock
# gates without their enable condition), and those are read in their place.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set libraries {}
foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
        set view $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        set copy $signoff_dir/liberty[regsub {\.gz$} $view {}]
        if {[file exists $copy]} {
            lappend libraries $copy
        } elseif {[file exists $view]} {
            lappend libraries $view
        } else {
            puts "lockup timing: no view $view"
            exit 1
        }
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    lappend libraries $flow_home/platforms/asap7/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

# LAYOUT AND PARASITICS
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

# The port loads that the SDC sets reach the nets' parasitic models only when the SPEF is read again.
read_spef $signoff_dir/parasitics/$corner.spef

# LOCKUP STEP
set latch [get_cells scan_lockup]
if {[llength $latch] != 1} {
    puts "lockup timing: no cell scan_lockup"
    exit 1
}
set launch [get_pins -of_objects [get_nets -of_objects [get_pins scan_lockup/D]] -filter "direction == output"]
set capture [get_pins -of_objects [get_nets -of_objects [get_pins scan_lockup/Q]] -filter "direction == input"]
puts "lockup timing: $mode $corner, [get_full_name $launch] -> scan_lockup -> [get_full_name $capture]"

foreach {delay check} {max setup min hold} {
    foreach {step through} [list "into the latch" [get_pins scan_lockup/D] "out of the latch" [get_pins scan_lockup/Q]] {
        set ends [find_timing_paths -path_delay $delay -through $through]
        if {[llength $ends] == 0} {
            puts "lockup timing: no $check path $step"
            exit 1
        }
        set end [lindex $ends 0]
        puts [format "lockup timing: %s %s %s: %.1f ps slack, %s to %s" $mode $corner "$check $step" \
            [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        report_checks -path_delay $delay -through $through -format full_clock_expanded -fields {slew cap} -digits 4
    }
}
