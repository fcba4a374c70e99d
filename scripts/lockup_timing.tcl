suppress_message STA 1212

set session_tag "lockup timing"
source [file join [file dirname [info script]] signoff_session.tcl]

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
