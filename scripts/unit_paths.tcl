# SETUP BY UNIT
# Reads one stage's database in the flow's environment (UNIT_STAGE, say 3_place), estimates its wires as that stage
# does, and writes UNIT_REPORT: the setup endpoints of clk at the slow corner below UNIT_MARGIN ps, counted by unit,
# the worst path of each unit with every cell's delay and Vt, and the accumulator's loop alone.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(UNIT_STAGE)
load_design $stage.odb $stage.sdc
if {[info exists ::env(UNIT_PARASITICS)] && $::env(UNIT_PARASITICS) eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set margin [expr {[info exists ::env(UNIT_MARGIN)] ? $::env(UNIT_MARGIN) : 0.0}]
set report [open $::env(UNIT_REPORT) w]

# Units are named by the first level of the hierarchy, with generate indexes kept (g_lane[0].u_term).
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    set unit [lindex $parts 0]
    if {[string match g_* $unit] && [llength $parts] > 2} {
        set unit "$unit.[lindex $parts 1]"
    }
    regsub {\$.*} $unit "" unit
    if {[llength $parts] == 1} {
        set unit top
    }
    return $unit
}

proc vt_of {master} {
    if {[string match *_ASAP7_75t_SL $master]} { return SLVT }
    if {[string match *_ASAP7_75t_L $master]} { return LVT }
    if {[string match *_ASAP7_75t_R $master]} { return RVT }
    return -
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $margin -sort_by_slack]
array set count {}
array set worst {}
set total 0
foreach path $paths {
    set pin [get_property $path endpoint]
    set clock [get_property [get_property $path endpoint_clock] name]
    if {$clock ne "clk"} {
        continue
    }
    set unit [unit_of [get_full_name $pin]]
    incr count($unit)
    incr total
    if {![info exists worst($unit)]} {
        set worst($unit) $path
    }
}
puts $report "stage $stage, setup of clk at the slow corner, endpoints below $margin ps: $total"
foreach unit [lsort [array names count]] {
    puts $report [format "  %-28s %6d  worst %8.1f ps" $unit $count($unit) [get_property $worst($unit) slack]]
}

proc path_cells {path report} {
    set arrivals [get_property $path points]
    set last 0.0
    set cells 0
    array set vts {LVT 0 RVT 0 SLVT 0 - 0}
    foreach point $arrivals {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $pin]
        set inst [$pin instance]
        set master "-"
        if {$inst ne "NULL" && $inst ne ""} {
            set master [get_property $inst ref_name]
        }
        puts $report [format "    %8.1f %7.1f  %-6s %-26s %s" $arrival [expr {$arrival - $last}] [vt_of $master] $master $name]
        set last $arrival
        if {[get_property $pin direction] eq "output"} {
            incr cells
            incr vts([vt_of $master])
        }
    }
    puts $report [format "    cells %d: LVT %d, RVT %d, SLVT %d" $cells $vts(LVT) $vts(RVT) $vts(SLVT)]
}

foreach unit [lsort [array names worst]] {
    set path $worst($unit)
    puts $report ""
    puts $report [format "%s: %s to %s, slack %.1f ps" $unit [get_full_name [get_property $path startpoint]] \
                      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    path_cells $path $report
}

# ACCUMULATOR LOOP
# The sums' registers feed themselves through the lanes' add and the restart choice.
set sums [get_pins -quiet -hierarchical u_accum.sum*/D]
puts $report ""
if {[llength $sums] == 0} {
    puts $report "accumulator loop: no u_accum.sum* register found"
} else {
    set loop [find_timing_paths -path_delay max -corner slow -from [get_cells -hierarchical u_accum.sum*] \
                  -to $sums -sort_by_slack]
    if {[llength $loop] == 0} {
        puts $report "accumulator loop: no path"
    } else {
        set path [lindex $loop 0]
        puts $report [format "accumulator loop: %s to %s, slack %.1f ps" [get_full_name [get_property $path startpoint]] \
                          [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        path_cells $path $report
    }
}
# UNIT PLACES
# Where the placer put each unit: the count of its named cells (registers, clock gates and kept cells, since synthesis
# flattens the logic between them into top), their mean centre and the box around the middle 80% of them in x and in
# y, in um from the die's lower left corner.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
array unset places
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set unit [unit_of [$inst getName]]
    set box [$inst getBBox]
    lappend places($unit) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                               [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}
puts $report ""
puts $report "unit places, um: named cells, mean x and y, middle 80% in x and in y"
foreach unit [lsort [array names places]] {
    set xs [lsort -real [lmap point $places($unit) {lindex $point 0}]]
    set ys [lsort -real [lmap point $places($unit) {lindex $point 1}]]
    set cells [llength $xs]
    set low [expr {int(0.1 * ($cells - 1))}]
    set high [expr {int(0.9 * ($cells - 1))}]
    puts $report [format "  %-28s %6d  %6.1f %6.1f  x %6.1f to %6.1f  y %6.1f to %6.1f" $unit $cells \
                      [expr {[tcl::mathop::+ {*}$xs] / $cells}] [expr {[tcl::mathop::+ {*}$ys] / $cells}] \
                      [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}

# SRAM READS
# Each SRAM's read data to each lane's capture registers, the worst of them with its cells.
set worst_read ""
puts $report ""
puts $report "SRAM read to lane capture registers"
foreach memory {chn_ram0 chn_ram1 chn_ram2 soft_ram smp_ram_lo smp_ram_hi} {
    set macro [get_cells -quiet u_buffer.u_$memory.u_macro]
    if {[llength $macro] != 1} {
        puts $report "  u_buffer.u_$memory.u_macro: not found"
        continue
    }
    set line [format "  %-12s" $memory]
    foreach capture [lsort [get_cells -quiet -hierarchical {g_lane[*].u_regen.sample* g_lane[*].u_regen.channel* g_lane[*].u_regen.symbol*}]] {
        regexp {g_lane\[([0-9]+)\]} [get_full_name $capture] -> lane
        lappend lanes($lane) $capture
    }
    foreach lane [lsort -integer [array names lanes]] {
        set read [find_timing_paths -path_delay max -corner slow -from $macro -to $lanes($lane) -sort_by_slack]
        if {[llength $read] == 0} {
            append line "  lane $lane: no path"
            continue
        }
        set path [lindex $read 0]
        append line [format "  lane %s %7.1f ps" $lane [get_property $path slack]]
        if {$worst_read eq "" || [get_property $path slack] < [get_property $worst_read slack]} {
            set worst_read $path
        }
    }
    array unset lanes
    puts $report $line
}
if {$worst_read ne ""} {
    puts $report [format "worst read: %s to %s, slack %.1f ps" [get_full_name [get_property $worst_read startpoint]] \
                      [get_full_name [get_property $worst_read endpoint]] [get_property $worst_read slack]]
    path_cells $worst_read $report
}
close $report
