set step $env(VIEW_STEP)
set report [open $env(VIEW_REPORT) w]
puts $report "corner: $env(VIEW_CORNER)"
puts $report "mode: $env(VIEW_MODE)"
puts $report "step: $step"

# LIBRARIES
# The constraints' driving cell comes from the kit, the block from its own model.
read_liberty $env(VIEW_DRIVER_LIBERTY)
read_liberty $env(VIEW_MODEL)
set cell [get_lib_cells */matlock_nce]
if {[llength $cell] != 1} {
    error "[llength $cell] cells named matlock_nce in the model"
}

# WRAPPER
# One instance of the block, every pin on a port of the same name.
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {[dict exists $widths $base] ? max($bit + 1, [dict get $widths $base]) : $bit + 1}]
        dict set widths $base $width
        dict set directions $base [get_property $pin direction]
    } elseif {![dict exists $widths $name]} {
        dict set directions $name [get_property $pin direction]
    }
}
set wrapper [open $env(VIEW_WRAPPER) w]
puts $wrapper "module matlock_nce_wrapper ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
    puts $wrapper "  $direction $range$name;"
}
set connections [lmap name [dict keys $directions] { format ".%s(%s)" $name $name }]
puts $wrapper "  matlock_nce u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $env(VIEW_WRAPPER)
link_design matlock_nce_wrapper

# BOUNDARY CONSTRAINTS
# The mode's constraints as they apply at the pins of the block. Port delays lose their reference pin, which lies
# inside the block, and constraints on inner cells are left out. The figures step keeps only the clocks, drivers,
# loads and derates, and puts every port at zero delay from the clock that the constraints give it.
set source [open $env(VIEW_SDC) r]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set clock_lines {}
set other_lines {}
set dropped 0
set clock_of [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^current_design } $line]} {
        continue
    }
    set line [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line ""]
    if {[regexp {get_pins|get_cells|get_lib_cells|get_nets} $line]} {
        incr dropped
        continue
    }
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock) } $line]} {
        lappend clock_lines $line
        continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
            $line -> direction delay clock options port]} {
        dict lappend clock_of $port $clock
        if {$step eq "figures"} {
            set line "set_${direction}_delay 0 -clock \[get_clocks {$clock}\] $options\[get_ports {$port}\]"
        } else {
            set line "set_${direction}_delay $delay -clock \[get_clocks {${clock}_io}\] $options\[get_ports {$port}\]"
        }
    } elseif {$step eq "figures" && ![regexp {^(set_driving_cell|set_load|set_timing_derate) } $line]} {
        incr dropped
        continue
    }
    lappend other_lines $line
}

# Outside the block, the port budgets count from the mean arrival of the clock at the block's registers. A virtual
# copy of each clock carries that arrival as its latency and launches and captures at the ports.
set virtual_lines {}
if {$step eq "apply"} {
    foreach {clock arrival} $env(VIEW_ARRIVAL) {
        foreach line $clock_lines {
            if {[regexp "^create_clock -name $clock -period (\\S+) " $line -> period]} {
                lappend virtual_lines "create_clock -name ${clock}_io -period $period"
                lappend virtual_lines "set_clock_latency $arrival \[get_clocks {${clock}_io}\]"
            } elseif {[regexp "^set_clock_uncertainty (-setup|-hold) (\\S+) $clock\$" $line -> side value]} {
                lappend virtual_lines "set_clock_uncertainty $side $value \[get_clocks {${clock}_io}\]"
            }
        }
    }
}
if {$step eq "figures"} {
    set clock_lines [lsearch -all -inline -not -regexp $clock_lines {^set_clock_uncertainty }]
}
set boundary [open $env(VIEW_BOUNDARY_SDC) w]
puts $boundary [join [concat $clock_lines $virtual_lines $other_lines] "\n"]
close $boundary
set kept [expr {[llength $clock_lines] + [llength $other_lines]}]
read_sdc $env(VIEW_BOUNDARY_SDC)
puts $report "boundary constraints: $kept kept, $dropped left out"

# Each figure holds a port against one clock. A port with delays on two clocks would otherwise be launched on one and
# captured on the other, at whatever spacing the two periods give.
if {$step eq "figures"} {
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {[get_name $launch] ne [get_name $capture]} {
                set_false_path -from $launch -to $capture
            }
        }
    }
}

if {$step eq "apply"} {
    # CHECKS
    with_output_to_variable text {check_setup -verbose}
    puts -nonewline $report $text
    with_output_to_variable text {report_checks -path_delay min_max -format end}
    puts -nonewline $report $text
} else {
    # PORT FIGURES
    # With zero external delay and no uncertainty, the slack gives the model's setup, hold and clock-to-output
    # times against the clock edge at the clock port. A port with delays on two clocks gets figures on each.
    foreach port [lsort [dict keys $clock_of]] {
        foreach name [lsort -unique [dict get $clock_of $port]] {
            set clock [get_clocks $name]
            set period [get_property $clock period]
            set direction [get_property [get_ports $port] direction]
            set figures {}
            foreach {delay kind} {max late min early} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -from [get_ports $port] -to $clock -path_delay $delay]
                } else {
                    set ends [find_timing_paths -from $clock -to [get_ports $port] -path_delay $delay]
                }
                if {[llength $ends] == 0} {
                    lappend figures $kind none
                    continue
                }
                set slack [get_property [lindex $ends 0] slack]
                if {$direction eq "input"} {
                    set figure [expr {$delay eq "max" ? $period - $slack : -$slack}]
                } else {
                    set figure [expr {$delay eq "max" ? $period - $slack : $slack}]
                }
                lappend figures $kind [format %.2f $figure]
            }
            puts $report "figure: $port $direction [get_name $clock] $figures"
        }
    }
}
puts $report "end"
close $report
