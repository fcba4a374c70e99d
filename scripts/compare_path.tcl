# Reports one setup path of a sign-off run in full, with its launch and capture clock paths and the parasitics of
# every net on them, so that the same path can be compared between two layouts.
suppress_message STA 1212

set session_tag "compare path"
set ::env(MODE) [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source [file join [file dirname [info script]] signoff_session.tcl]

# PATH
foreach name {PATH_FROM PATH_TO} {
    if {![info exists ::env($name)]} {
        puts "$session_tag: $name is not set"
        exit 1
    }
}
set from [get_pins $::env(PATH_FROM)]
set to [get_pins $::env(PATH_TO)]
if {[llength $from] != 1 || [llength $to] != 1} {
    puts "$session_tag: PATH_FROM and PATH_TO must each name one pin"
    exit 1
}
puts [format "worst setup %.3f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]

# NETS
# The launch clock and data path, then the capture clock path. A later search frees the path ends, so they are read
# before the report.
set ends [find_timing_paths -from $from -to $to -path_delay max]
if {![llength $ends]} {
    puts "$session_tag: no path from $::env(PATH_FROM) to $::env(PATH_TO)"
    exit 1
}
set end [lindex $ends 0]
puts [format "path slack %.3f ps" [expr {[$end slack] * 1e12}]]
set nets {}
foreach path [list [$end path] [$end target_clk_path]] {
    foreach pin [lreverse [$path pins]] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && $net ne "NULL" && [get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
        }
    }
}

# REPORT
report_checks -from $from -to $to -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} \
    -digits 4
foreach net $nets {
    report_net -digits 4 $net
}
