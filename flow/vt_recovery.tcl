source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)parasitics.tcl
set block [ord::get_db_block]
set objects $::env(OBJECTS_DIR)
set start [clock seconds]

# PARASITICS AND CONSTRAINTS
# As in the ECO stage, the SDC is read again after the extraction, so that its port delays count from the mean
# arrival on the routed tree.
write_def $objects/5_5_vt_recovery_before.def
extract_routed $objects/5_5_vt_recovery_before.def $objects/5_5_vt_recovery_before.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)scan_enable.tcl
read_spef $objects/5_5_vt_recovery_before.spef

# MARGINS
# Over sign-off's worst 100 setup ends, the flow's extracted timing read 0.6 to 1.1 ps below sign-off on average
# (run 006), but on the layout of commit 492a27f this stage's 6 ps read 5.21 ps at sign-off. Recovery brings
# many ends down to the margin, so it is 7 ps at SS. A layout that comes in below the margin keeps its own worst
# slack as the floor, and hold at FF keeps its worst slack. A layout may set its own margin (VT_RECOVERY_MARGIN, in
# ps; grade.mk).
set setup_margin [expr {[info exists ::env(VT_RECOVERY_MARGIN)] && $::env(VT_RECOVERY_MARGIN) ne "" ?
                        double($::env(VT_RECOVERY_MARGIN)) : 7.0}]
set tolerance 0.001

proc setup_ends {limit} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max $limit] {
        dict set ends [get_full_name [get_property $end endpoint]] [list [get_property $end slack] $end]
    }
    return $ends
}

proc slack_summary {corner delay} {
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max 0] {
        set total [expr {$total + [get_property $end slack]}]
        incr failing
    }
    return [list [worst_slack -$delay -corner $corner] $total $failing]
}

set slow [sta::find_corner slow]
proc leakage {} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set power [sta::instance_power [sta::find_instance [$inst getName]] $::slow]
        set total [expr {$total + [lindex $power 2]}]
    }
    return $total
}

proc slvt_share {} {
    set cells 0
    set fastest 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr cells
        if {[string match *_SL $master]} {
            incr fastest
        }
    }
    return [list $fastest $cells]
}

proc figures {} {
    return [dict create setup [slack_summary slow max] hold [slack_summary fast min] \
                slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                leakage [leakage] slvt [slvt_share]]
}

# SLEW MARGIN
# The kit's cells allow 320 ps. Slews that met it in the flow's timing read up to 324.5 ps at sign-off (run 013),
# so a swap may not take any slew above 304 ps, 5% inside.
set_max_transition 304 [current_design]
set before [figures]
set setup_floor [expr {min([lindex [dict get $before setup] 0], $setup_margin)}]
set hold_floor [lindex [dict get $before hold] 0]

# CANDIDATES
# Data path cells only. Sequential cells, clock gates, tie cells, taps, fill and macros are left out by their master,
# the spare and revision cells by their names, and every cell with a pin on a clock net, the tree's buffers and
# inverters among them, by its nets.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $net] 1
}
set candidates {}
set counted {SL 0 L 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch] ||
        [regexp {^(spare_|u_regs\.g_revision)} [$inst getName]] ||
        ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base vt] ||
        [regexp {^(ICG|DLL|DHL|DFF|SDF|TIE)} [$master getName]]} {
        continue
    }
    set outputs {}
    set on_clock 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
            set on_clock 1
        }
        if {[$pin isOutputSignal]} {
            lappend outputs [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"]
        }
    }
    if {$on_clock || ![llength $outputs]} {
        continue
    }
    dict set candidates [$inst getName] [list $inst $outputs $base]
    dict incr counted $vt
}

# MASTER PAIRS
# A pair is used only if both masters have the same size, the same pins with the same shapes, the same obstructions
# on routing and cut layers, and the same Liberty function at every output. The kit's Vt flavours differ only in
# their implant layers, so no swap needs new routing.
proc layout_of {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set boxes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$term getName] [$term getIoType] [$term getSigType] [lsort $boxes]]
    }
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend blocked [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lappend shapes [lsort $blocked]
    return $shapes
}

proc functions_of {master} {
    set functions {}
    foreach term [$master getMTerms] {
        if {[$term getIoType] ne "OUTPUT"} {
            continue
        }
        foreach port [get_lib_pins -quiet */[$master getName]/[$term getName]] {
            lappend functions [list [$term getName] [get_property $port function]]
        }
    }
    return [lsort -unique $functions]
}

set db [ord::get_db]
set dont_use_patterns $::env(DONT_USE_CELLS)
set pairs {}
set pairs_checked 0
set pairs_differing {}
proc target_master {from vt} {
    global db pairs pairs_checked pairs_differing dont_use_patterns
    regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$from getName] -> base
    set name $base$vt
    if {[dict exists $pairs "[$from getName] $name"]} {
        return [dict get $pairs "[$from getName] $name"]
    }
    set to [$db findMaster $name]
    set usable [expr {$to ne "NULL"}]
    foreach pattern $dont_use_patterns {
        if {[string match $pattern $name]} {
            set usable 0
        }
    }
    if {$usable} {
        incr pairs_checked
        set views_from [llength [get_lib_cells -quiet */[$from getName]]]
        set views_to [llength [get_lib_cells -quiet */$name]]
        if {[layout_of $from] ne [layout_of $to] || [functions_of $from] ne [functions_of $to] ||
            $views_from != $views_to} {
            lappend pairs_differing "[$from getName] $name"
            set usable 0
        }
    }
    if {!$usable} {
        set to NULL
    }
    dict set pairs "[$from getName] $name" $to
    return $to
}

# TIMER CHECK
# A Vt step on a cell of a near-critical path must lower that path's slack, and the step back must restore it, or the
# timer has not seen the new master.
set probe ""
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
        set pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$pin eq "NULL" || ![$pin isOutputSignal] || ![dict exists $candidates [[$pin getInst] getName]]} {
            continue
        }
        set inst [$pin getInst]
        regexp {_(SL|L)$} [[$inst getMaster] getName] -> vt
        set probe_target [target_master [$inst getMaster] [dict get {SL L L R} $vt]]
        if {$probe_target ne "NULL"} {
            set probe $inst
            set probe_end [get_property $path endpoint]
            break
        }
    }
    if {$probe ne ""} {
        break
    }
}
if {$probe eq ""} {
    error "vt recovery: no candidate on the 100 worst setup paths to check the timer with"
}
proc end_slack {end} {
    return [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $end] 0] slack]
}
set probe_master [$probe getMaster]
set probe_slacks [list [end_slack $probe_end]]
$probe swapMaster $probe_target
lappend probe_slacks [end_slack $probe_end]
$probe swapMaster $probe_master
lappend probe_slacks [end_slack $probe_end]
lassign $probe_slacks probe_before probe_swapped probe_back
if {!($probe_swapped < $probe_before - $tolerance) || abs($probe_back - $probe_before) > $tolerance} {
    error "vt recovery: the timer did not follow a swap of [$probe getName] (slack $probe_slacks)"
}

# SWAPS
# Candidates are swapped one Vt step at a time in batches, the most setup slack first, and timed again after each
# batch. Where a batch breaks a bound, the swaps on the offending paths or nets are taken back one round at a time,
# and a cell taken back stays as it is for the rest of the step.
set original {}
set kept {}
set batches 0
set undone 0

proc undo {names} {
    global batch kept undone
    foreach name $names {
        if {![dict exists $batch $name]} {
            continue
        }
        [lindex [dict get $::candidates $name] 0] swapMaster [dict get $batch $name]
        dict unset batch $name
        dict set kept $name 1
        incr undone
    }
}

# The batch's cell on the path with the largest stage delay goes back first, since the Vt step slows it most.
proc slowest_on_path {path} {
    global batch
    set worst ""
    set worst_delay -1
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $previous ne "" && [$iterm isOutputSignal] &&
            [dict exists $batch [[$iterm getInst] getName]] && $arrival - $previous > $worst_delay} {
            set inst [$iterm getInst]
            set worst [$inst getName]
            set worst_delay [expr {$arrival - $previous}]
        }
        set previous $arrival
    }
    return $worst
}

proc batch_on_nets {nets} {
    global batch
    set names {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            set name [[$pin getInst] getName]
            if {[dict exists $batch $name]} {
                lappend names $name
            }
        }
    }
    return [lsort -unique $names]
}

# A path can also slow down through a swapped cell beside it, by a side input's slew or a pin's load. Those cells are
# taken back next, then the swapped cells anywhere in the end's fan-in cone.
proc suspects {path} {
    set nets {}
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} {
            continue
        }
        foreach pin [[$iterm getInst] getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    set names [batch_on_nets $nets]
    if {[llength $names]} {
        return $names
    }
    set nets {}
    foreach cell [get_fanin -to [get_property $path endpoint] -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend nets [$pin getNet]
            }
        }
    }
    return [batch_on_nets $nets]
}

proc limit_violators {} {
    set file $::env(OBJECTS_DIR)/5_5_vt_recovery_limits.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set nets {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> name port]} {
            set iterm [[ord::get_db_block] findITerm "$name/$port"]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    close $channel
    return $nets
}

proc repair_batch {ends_before} {
    global batch setup_margin tolerance hold_floor before
    while {[dict size $batch]} {
        set back {}
        dict for {end entry} [setup_ends [expr {$setup_margin - $tolerance}]] {
            lassign $entry slack path
            set bound $setup_margin
            if {[dict exists $ends_before $end]} {
                set bound [expr {min($bound, [lindex [dict get $ends_before $end] 0])}]
            }
            if {$slack >= $bound - $tolerance} {
                continue
            }
            set names [slowest_on_path $path]
            if {![llength $names]} {
                set names [suspects $path]
            }
            if {![llength $names]} {
                return 0
            }
            lappend back {*}$names
        }
        foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max [expr {$hold_floor - 2 * $tolerance}]] {
            set names [suspects $path]
            if {![llength $names]} {
                return 0
            }
            lappend back {*}$names
        }
        set names [batch_on_nets [limit_violators]]
        if {![llength $names] && ([sta::max_slew_violation_count] > [dict get $before slew] ||
                                  [sta::max_capacitance_violation_count] > [dict get $before capacitance])} {
            return 0
        }
        lappend back {*}$names
        if {![llength $back]} {
            return 1
        }
        undo [lsort -unique $back]
    }
    return 1
}

set guard 0.5
set batch_size 2000
set names [lsort [dict keys $candidates]]
foreach {step from_vt to_vt} {1 SL L 2 L R} {
    set kept {}
    while 1 {
        set ranked {}
        foreach name $names {
            lassign [dict get $candidates $name] inst outputs
            if {[dict exists $kept $name] || ![string match *_$from_vt [[$inst getMaster] getName]]} {
                continue
            }
            set slack Inf
            foreach pin $outputs {
                set pin_slack [get_property $pin slack_max]
                if {[string is double -strict $pin_slack]} {
                    set slack [expr {min($slack, $pin_slack)}]
                }
            }
            if {$slack >= $setup_margin + $guard} {
                lappend ranked [list $slack $name]
            }
        }
        if {![llength $ranked]} {
            break
        }
        set batch {}
        foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$batch_size - 1}]] {
            set name [lindex $entry 1]
            set inst [lindex [dict get $candidates $name] 0]
            set master [$inst getMaster]
            set to [target_master $master $to_vt]
            if {$to eq "NULL"} {
                dict set kept $name 1
                continue
            }
            if {![dict exists $original $name]} {
                dict set original $name [$master getName]
            }
            dict set batch $name $master
        }
        set ends_before [setup_ends [expr {$setup_margin - $tolerance}]]
        dict for {name master} $batch {
            [lindex [dict get $candidates $name] 0] swapMaster [target_master $master $to_vt]
        }
        incr batches
        if {![repair_batch $ends_before]} {
            undo [dict keys $batch]
        }
        dict for {name master} $batch {
            dict set kept $name 1
        }
        puts [format "vt recovery: step %d batch %d, %d swapped, worst setup %.2f ps, worst hold %.2f ps" $step $batches \
                  [dict size $batch] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
    }
}

# RESULT
set moved {}
dict for {name master} $original {
    set inst [lindex [dict get $candidates $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
        lappend moved $name
    }
}

# PARASITICS AFTER
# The swaps leave every wire alone, so a fresh extraction of the result must time as the session does.
write_def $objects/5_5_vt_recovery_after.def
extract_routed $objects/5_5_vt_recovery_after.def $objects/5_5_vt_recovery_after.spef
set after [figures]
set_max_transition 320 [current_design]

# REPORT
set swaps {}
set lines {}
foreach name $moved {
    set from [dict get $original $name]
    set to [[[lindex [dict get $candidates $name] 0] getMaster] getName]
    regexp {_(SL|L|R)$} $from -> from_vt
    regexp {_(SL|L|R)$} $to -> to_vt
    dict incr swaps "$from_vt -> $to_vt"
    lappend lines "swapped $name $from -> $to"
}
set report [open $::env(REPORTS_DIR)/5_5_vt_recovery.rpt w]
puts $report [format "setup margin %.1f ps, floor %.1f ps" $setup_margin $setup_floor]
puts $report "candidates SL [dict get $counted SL]  L [dict get $counted L]"
puts $report "master pairs checked $pairs_checked  differing [llength $pairs_differing]"
puts $report [format "timer check %s %s -> %s  end slack %.2f, swapped %.2f, back %.2f ps" [$probe getName] \
                  [$probe_master getName] [$probe_target getName] {*}$probe_slacks]
foreach pair $pairs_differing {
    puts $report "differing pair $pair"
}
foreach {label figures} [list before $before after $after] {
    puts $report [format "%-6s  setup slow  worst %8.2f ps  tns %8.2f ps  failing %d" $label {*}[dict get $figures setup]]
    puts $report [format "%-6s  hold  fast  worst %8.2f ps  tns %8.2f ps  failing %d" $label {*}[dict get $figures hold]]
    puts $report [format "%-6s  max slew violations %d  max capacitance violations %d" $label \
                      [dict get $figures slew] [dict get $figures capacitance]]
    puts $report [format "%-6s  leakage slow %.4f mW" $label [expr {[dict get $figures leakage] * 1e3}]]
    lassign [dict get $figures slvt] fastest cells
    puts $report [format "%-6s  SLVT cells %d of %d (%.1f%%)" $label $fastest $cells [expr {100.0 * $fastest / $cells}]]
}
puts $report "leakage: the slow corner's Liberty leakage summed over every instance but the SRAMs"
foreach key {"SL -> L" "SL -> R" "L -> R"} {
    puts $report "cells $key [expr {[dict exists $swaps $key] ? [dict get $swaps $key] : 0}]"
}
puts $report "batches $batches  swaps taken back $undone"
puts $report "run time [expr {[clock seconds] - $start}] s"
puts $report [join $lines \n]
close $report

# CHECKS
lassign [dict get $after setup] setup_worst setup_total
lassign [dict get $after hold] hold_worst
set failures {}
if {$setup_worst < $setup_floor - $tolerance || $setup_total < [lindex [dict get $before setup] 1] - $tolerance} {
    lappend failures "setup at SS fell to [format %.2f $setup_worst] ps"
}
if {$hold_worst < $hold_floor - $tolerance} {
    lappend failures "hold at FF fell to [format %.2f $hold_worst] ps"
}
foreach limit {slew capacitance} {
    if {[dict get $after $limit] > [dict get $before $limit]} {
        lappend failures "[dict get $after $limit] max $limit violations"
    }
}
if {[llength $failures]} {
    error "vt recovery: [join $failures {, }]"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
