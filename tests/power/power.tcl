set report $env(POWER_REPORT)
set_thread_count $env(POWER_THREADS)
file delete -force $report

# DESIGN
# The cells come first, so their units (ps, fF) are the session's. The SRAM views are in ns and pF.
foreach liberty $env(POWER_LIBERTY) {
    read_liberty $liberty
}
read_db $env(POWER_ODB)
set clock_tree_built 1
read_sdc $env(POWER_SDC)
read_spef $env(POWER_SPEF)

# ACTIVITY
read_vcd -scope $env(POWER_SCOPE) $env(POWER_VCD)

# REPORT
set fields [open $report w]
puts $fields "scenario: $env(POWER_SCENARIO)"
puts $fields "seed: $env(POWER_SEED)"
puts $fields "layout: $env(POWER_ODB)"
puts $fields "parasitics: $env(POWER_SPEF)"
puts $fields "constraints: $env(POWER_SDC)"
puts $fields "activity: $env(POWER_VCD) under $env(POWER_SCOPE)"
foreach liberty $env(POWER_LIBERTY) {
    puts $fields "liberty: [file tail $liberty]"
}
foreach clock [all_clocks] {
    puts $fields "clock: [get_name $clock] [get_property $clock period]"
}
puts $fields "driver pins: [llength [get_pins -hierarchical * -filter {direction == output}]]"
# Spare cells leave their outputs open, so those drivers have no net and no parasitics.
set spare_open 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] eq "NULL"} {
            incr spare_open
        }
    }
}
puts $fields "spare open outputs: $spare_open"
close $fields

tee -file $report -append {report_activity_annotation}
tee -file $report -append {report_parasitic_annotation}

# A cell that has pins but no Liberty view adds no power and no warning, so such cells are counted. Taps,
# fillers and decaps have supply pins only.
set unpriced [dict create]
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] in {"" NULL} && [llength [get_pins -of_objects $cell]] > 0} {
        dict incr unpriced [get_property $cell ref_name]
    }
}
set unpriced_count 0
dict for {master count} $unpriced {
    incr unpriced_count $count
}
set fields [open $report a]
puts $fields "cells without a Liberty view: $unpriced_count"
dict for {master count} $unpriced {
    puts $fields "  $master $count"
}
close $fields

tee -file $report -append {report_power -digits 4}
