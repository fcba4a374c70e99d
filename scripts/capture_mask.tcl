suppress_message STA 1212

# INPUTS
# SCAN_CHAINS is the chain file of the layout and MASK_LIST the list to write. LAYOUT names the layout in the list's
# header. The session is read in shift mode, and scan_en is taken low below for the capture cycle.
foreach name {SCAN_CHAINS MASK_LIST} {
    if {![info exists ::env($name)]} {
        puts "capture mask: $name is not set"
        exit 1
    }
}
set ::env(MODE) shift
set session_tag "capture mask"
source [file join [file dirname [info script]] signoff_session.tcl]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : $signoff_dir}]

# SCAN CHAINS
# Each line gives chain, position, clock and flop, with the layout's escapes in the name.
if {[catch {open $::env(SCAN_CHAINS) r} chains]} {
    puts "capture mask: $chains"
    exit 1
}
set position_of [dict create]
foreach line [split [read $chains] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 4 || ![string is integer [lindex $line 0]] || ![string is integer [lindex $line 1]]} {
        puts "capture mask: line not understood in $::env(SCAN_CHAINS): $line"
        exit 1
    }
    lassign $line chain position clock flop
    dict set position_of [string map {\\ {}} $flop] [list $chain $position $clock]
}
close $chains
if {![dict size $position_of]} {
    puts "capture mask: no flops in $::env(SCAN_CHAINS)"
    exit 1
}

set_case_analysis 0 [get_ports scan_en]

# FLOPS BEHIND A CLOCK GATE
# The gated clock is followed through the tree's buffers and inverters and through lower gates.
proc gated_flops {gate} {
    set flops {}
    set outputs [get_pins $gate/GCLK]
    while {[llength $outputs]} {
        set output [lindex $outputs 0]
        set outputs [lrange $outputs 1 end]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set instance [get_cells -of_objects $load]
            set cell [get_property $instance ref_name]
            set name [get_full_name $instance]
            if {[dict exists $::position_of $name] || [regexp {^DFF} $cell]} {
                lappend flops $name
            } elseif {[regexp {^(BUF|INV|HB\d|CKINV)} $cell] || [regexp {^ICG} $cell]} {
                lappend outputs {*}[get_pins -of_objects $instance -filter "direction == output"]
            } else {
                puts "capture mask: the clock of $gate reaches $name/[get_property $load lib_pin_name] ($cell)"
                exit 1
            }
        }
    }
    return $flops
}

# CAPTURE ENDPOINTS
# One path per endpoint from each clock to the other. A scan flop captures through D. A path to SI is a shift path,
# and the only one allowed between the clocks starts on chain 0's lockup latch. A clock gate's enable decides whether
# every flop behind it captures. Any other endpoint must be an unscanned flop, which the patterns cannot observe.
set rows [dict create]
set counts [dict create]
foreach {launch capture} {hclk clk clk hclk} {
    foreach clock [list $launch $capture] {
        if {[llength [get_clocks -quiet $clock]] != 1} {
            puts "capture mask: no clock $clock"
            exit 1
        }
    }
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set found 0
    foreach end $ends {
        set pin [get_property $end endpoint]
        set pin_name [get_property $pin lib_pin_name]
        set instance [get_cells -of_objects $pin]
        set name [get_full_name $instance]
        set cell [get_property $instance ref_name]
        set start_pin [get_property $end startpoint]
        if {[llength [get_ports -quiet [get_full_name $start_pin]]]} {
            puts "capture mask: input [get_full_name $start_pin] on $launch reaches $name/$pin_name on $capture"
            exit 1
        }
        set start [get_full_name [get_cells -of_objects $start_pin]]
        set slack [format %.1f [get_property $end slack]]
        if {$pin_name eq "SI"} {
            if {![regexp {^D[HL]L} [get_property [get_cells -of_objects $start_pin] ref_name]]} {
                puts "capture mask: a chain passes from $start on $launch to $name on $capture without a lockup latch"
                exit 1
            }
            continue
        }
        if {[dict exists $position_of $name]} {
            if {$pin_name ne "D"} {
                puts "capture mask: scan flop $name reached on $pin_name from $start"
                exit 1
            }
            lassign [dict get $position_of $name] chain position chain_clock
            if {$chain_clock ne $capture} {
                puts "capture mask: $name captures on $capture but shifts in chain $chain on $chain_clock"
                exit 1
            }
            dict set rows $name [list $name $capture $launch $start scanned $chain $position $slack]
        } elseif {[regexp {^ICG} $cell] && $pin_name eq "ENA"} {
            dict set rows $name [list $name $capture $launch $start "clock gate" - - $slack]
            set gated [gated_flops $name]
            puts "capture mask: clock gate $name enabled from $launch, [llength $gated] flops behind it"
            foreach flop $gated {
                if {[dict exists $rows $flop]} {
                    continue
                }
                lassign [expr {[dict exists $position_of $flop] ? [dict get $position_of $flop] : {- - -}}] chain position
                dict set rows $flop [list $flop $capture $launch $name "behind gate" $chain $position -]
            }
        } elseif {[regexp {^DFF} $cell] && $pin_name eq "D"} {
            dict set rows $name [list $name $capture $launch $start unscanned - - $slack]
        } else {
            puts "capture mask: endpoint $name/$pin_name ($cell) from $start is neither a flop nor a clock gate"
            exit 1
        }
        incr found
    }
    # Both directions carry a handshake, so a session that finds no path across has lost the constraints.
    if {!$found} {
        puts "capture mask: no capture path from $launch to $capture"
        exit 1
    }
}

# LIST
# Gated flops that a direct path also reaches keep the direct path's row.
set list [open $::env(MASK_LIST) w]
puts $list "# Written by scripts/capture_mask.tcl on the $layout, shift mode with scan_en at 0, corner $corner.\
    Chain and position are those of [file tail $::env(SCAN_CHAINS)] of that layout."
puts $list [join {register capture launch start kind chain position setup_slack_ps} "\t"]
foreach name [lsort -dictionary [dict keys $rows]] {
    set row [dict get $rows $name]
    puts $list [join $row "\t"]
    dict incr counts "[lindex $row 2] to [lindex $row 1], [lindex $row 4]"
}
close $list
dict for {key count} $counts {
    puts "capture mask: $key: $count"
}
puts "capture mask: [dict size $rows] endpoints written to $::env(MASK_LIST)"
