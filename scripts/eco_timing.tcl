suppress_message STA 1212

set session_tag "eco timing"
source [file join [file dirname [info script]] signoff_session.tcl]

# NETS
# Every net of the patch list, new or changed, as the ECO left it.
set patch [open $::env(ECO_PATCH)]
set names [dict create]
while {[gets $patch line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] instance pin net was
    dict set names $net 1
    if {$was ne "-"} {
        dict set names $was 1
    }
}
close $patch
set limit [expr {[info exists ::env(ECO_MIN_SLACK_PS)] ? $::env(ECO_MIN_SLACK_PS) : 5.0}]

# The register outputs that reach a net through logic alone.
set registers [dict create]
foreach register [all_registers] {
    dict set registers [get_full_name $register] 1
}
proc register_starts {net} {
    set starts {}
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set instance [get_cells -of_objects $driver]
            if {[dict exists $seen [get_full_name $instance]]} {
                continue
            }
            dict set seen [get_full_name $instance] 1
            if {[dict exists $::registers [get_full_name $instance]]} {
                lappend starts [get_full_name $driver]
                continue
            }
            foreach input [get_pins -quiet -of_objects $instance -filter "direction == input"] {
                lappend nets [get_nets -of_objects $input]
            }
        }
    }
    return $starts
}

# WORST PATHS
# A net that no path passes is a tie net, one left without a load, or one that only the hold cut from hclk to clk
# leaves untimed. Any other such net fails the check.
set worst [dict create]
set failed 0
set fabric_outputs [lmap pin [all_registers -clock hclk -output_pins] {get_full_name $pin}]
foreach name [lsort [dict keys $names]] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "eco timing: no net $name"
        exit 1
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            set driver_cell [expr {[llength $drivers] ? [get_property [get_cells -of_objects $drivers] ref_name] : ""}]
            if {[llength $loads] == 0 || [string match TIE* $driver_cell]} {
                puts "eco timing: $mode $corner $check $name untimed, [llength $loads] loads, driver $driver_cell"
                continue
            }
            set starts [register_starts $net]
            set fabric [lmap pin $starts { expr {[lsearch -exact $fabric_outputs $pin] >= 0 ? $pin : [continue]} }]
            if {$check eq "hold" && [llength $starts] && [llength $fabric] == [llength $starts]} {
                puts "eco timing: $mode $corner $check $name untimed, every start is an hclk register ([llength $starts])"
                continue
            }
            puts "eco timing: $mode $corner $check $name has [llength $loads] loads and no timed path"
            exit 1
        }
        set path [lindex $paths 0]
        set slack [expr {[get_property $path slack] * 1.0}]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "eco timing: %s %s %s %.1f ps through %s to %s" $mode $corner $check $slack $name $end]
        if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack $name $end]
        }
    }
}

# CLOCK GATE ENABLE
set enable [get_pins u_result_gate.u_cell/ENA]
foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -to $enable -path_delay $delay] 0]
    puts [format "eco timing: %s %s %s %.1f ps at the result clock gate enable, from %s" $mode $corner $check \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

dict for {check entry} $worst {
    lassign $entry slack name end
    puts [format "eco timing: %s %s worst %s of the patch's nets %.1f ps, through %s to %s" $mode $corner $check \
        $slack $name $end]
    if {$slack < $limit} {
        incr failed
    }
}
if {$failed} {
    puts "eco timing: FAIL, a path through the patch is below $limit ps"
    exit 1
}
puts "eco timing: PASS, [dict size $names] nets, every path through them at $limit ps or more"
