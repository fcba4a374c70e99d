set views $env(VIEWS_DIR)
set report [open $env(VIEW_REPORT) w]
puts $report "corner: $env(VIEW_CORNER)"
puts $report "mode: $env(VIEW_MODE)"

# LIBRARIES
foreach liberty $env(VIEW_LIBERTY) {
    read_liberty $liberty
}
foreach lef $env(VIEW_LEFS) {
    read_lef $lef
}
read_lef $views/matlock_nce.lef

# ABSTRACT
# The block as the chip sees it: outline, signal pins and supply pins of the LEF master.
set db [ord::get_db]
set master [$db findMaster matlock_nce]
if {$master eq "NULL"} {
    error "the block LEF has no master matlock_nce"
}
set micron [[$db getTech] getDbUnitsPerMicron]
puts $report [format "lef size: %.3f %.3f" [expr {double([$master getWidth]) / $micron}] \
    [expr {double([$master getHeight]) / $micron}]]
puts $report "lef class: [$master getType]"
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $report [format "lef pin: %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] \
                [$mterm getSigType] [[$box getTechLayer] getName] [expr {double([$box xMin]) / $micron}] \
                [expr {double([$box yMin]) / $micron}] [expr {double([$box xMax]) / $micron}] \
                [expr {double([$box yMax]) / $micron}]]
        }
    }
}
set obstructions {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict incr obstructions [$layer getName]
    }
}
puts $report "lef obstructions: [lsort [dict keys $obstructions]]"

# NETLIST
read_verilog $views/matlock_nce.v
link_design matlock_nce
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set loads 0
    set net [$port getNet]
    if {$net ne "NULL"} {
        set loads [llength [$net getITerms]]
    }
    puts $report "netlist port: [$port getName] [$port getIoType] $loads"
}
set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $counts]] {
    puts $report "netlist master: $master [string tolower [[$db findMaster $master] getType]] [dict get $counts $master]"
}

# CONSTRAINTS AND PARASITICS
read_sdc $views/matlock_nce_$env(VIEW_MODE).sdc
read_spef $views/matlock_nce.spef
close $report
tee -file $env(VIEW_REPORT) -append {report_parasitic_annotation -report_unannotated}

# A driver without parasitics is only allowed on a net that has no load, such as an adder's unused carry.
set listed [open $env(VIEW_REPORT) r]
set unannotated {}
foreach line [split [read $listed] "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        lappend unannotated $name
    }
}
close $listed
set report [open $env(VIEW_REPORT) a]
foreach name $unannotated {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net]]]
    puts $report "unannotated driver: $name $loads"
}

# CLOCK ARRIVAL
# The port budgets count from the mean arrival of each clock at its registers.
source $env(VIEW_SDC_HELPER)
foreach clock [all_clocks] {
    puts $report [format "clock: %s %.4f %.2f" [get_name $clock] [get_property $clock period] \
        [mean_clock_arrival $clock]]
}
puts $report [format "worst setup slack: %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "worst hold slack: %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report "end"
close $report
