suppress_message STA 1212

set session_tag "scan enable timing"
source [file join [file dirname [info script]] signoff_session.tcl]

# LOADS
# Every pin that the scan_en tree's buffers and inverters reach, which must be the SE pin of a scan flop or of a
# clock gate.
set loads [dict create]
set nets [get_nets scan_en]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_cells -of_objects $pin]
        set cell [get_property $instance ref_name]
        if {[regexp {^(BUF|INV|HB\d|CKINV)} $cell]} {
            lappend nets {*}[get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
            continue
        }
        set kind [expr {[regexp {^ICG} $cell] ? "clock gate" : [regexp {^SDF} $cell] ? "scan flop" : "other"}]
        if {$kind eq "other" || [get_property $pin lib_pin_name] ne "SE"} {
            puts "scan enable timing: scan_en ends on [get_full_name $pin] ($cell)"
            exit 1
        }
        dict set loads [get_full_name $pin] $kind
    }
}
puts "scan enable timing: $mode $corner, [dict size $loads] SE pins"

# WORST PATHS
# One path per SE pin, the worst over every launch of scan_en, grouped by capture clock and kind of load. Every pin
# must be timed for setup and for hold.
foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst [dict create]
    set counts [dict create]
    set timed [dict create]
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $loads $pin]} {
            continue
        }
        dict set timed $pin 1
        set key "[get_name [$end target_clk]] [dict get $loads $pin]"
        set slack [get_property $end slack]
        dict incr counts $key
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack [get_name [get_property $end startpoint_clock]] $pin]
        }
    }
    set untimed [lmap pin [dict keys $loads] { expr {[dict exists $timed $pin] ? [continue] : $pin} }]
    if {[llength $untimed]} {
        puts "scan enable timing: $check not timed on [llength $untimed] SE pins, such as [lrange $untimed 0 2]"
        exit 1
    }
    foreach key [lsort [dict keys $worst]] {
        lassign [dict get $worst $key] slack launch pin
        puts [format "scan enable timing: %s %s %s to %s (%d pins): %.1f ps slack, launched on %s, at %s" $mode \
            $corner $check $key [dict get $counts $key] $slack $launch $pin]
    }
    set negative [llength [lmap end $ends { expr {[get_property $end slack] < 0 && \
        [dict exists $loads [get_full_name [get_property $end endpoint]]] ? 1 : [continue]} }]]
    puts "scan enable timing: $mode $corner $check, [dict size $timed] SE pins timed, $negative below zero"
}
