# SIZE RECOVERY
# The hook is sourced inside a procedure, so the procedures below take what they need as arguments.
set sizing_start [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MARGINS
# On the worst setup ends of this flow, the global-route estimate read 3.5 ps below sign-off on average and at most
# 3.8 ps above it on the 466 ends within 40 ps. No end at SS is taken below 10 ps, or below its own slack where that
# is less, so that every end keeps some 6 ps at sign-off for the Vt recovery stage. Hold at FF keeps the hold
# repair's margin, and an end already below it gets no worse.
set setup_margin 10.0
set hold_margin $::env(HOLD_SLACK_MARGIN)
set guard 1.0 ;# slack above the margin that a cell needs to be tried
set batch_size 2000
set max_passes 8

proc sizing_ends {delay corner limit} {
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        dict set ends [get_full_name [get_property $path endpoint]] [list [get_property $path slack] $path]
    }
    return $ends
}

# Ends below the margin that fell under the smaller of the margin and their slack before the step
proc sizing_offenders {delay corner margin initial} {
    set paths {}
    dict for {end entry} [sizing_ends $delay $corner [expr {$margin - 0.001}]] {
        lassign $entry slack path
        set bound $margin
        if {[dict exists $initial $end]} {
            set bound [expr {min($bound, [lindex [dict get $initial $end] 0])}]
        }
        if {$slack < $bound - 0.001} {
            lappend paths $path
        }
    }
    return $paths
}

proc sizing_area {block} {
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
            [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr total [expr {wide([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {double($total) / $dbu / $dbu}]
}

proc sizing_figures {block} {
    return [dict create setup [worst_slack -max -corner slow] hold [worst_slack -min -corner fast] \
                slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                area [sizing_area $block]]
}

# The repairs before this step leave parasitics of their own making, so the bounds are taken on a fresh estimate.
estimate_parasitics -global_routing

# SLEW MARGIN
# The kit's cells allow 320 ps. Slews that met it on the global routes read up to 324.5 ps at sign-off on the
# routed layout (run 013), so a downsizing may not take any slew above 304 ps, 5% inside. The limit is set back
# for the steps that follow.
set_max_transition 304 [current_design]
set before [sizing_figures $block]
set setup_initial [sizing_ends max slow $setup_margin]
set hold_initial [sizing_ends min fast $hold_margin]

# TARGETS
# Masters fall into families by Vt, height, pin names and directions, and the Liberty function of every output. A
# master's target is the largest of its family that is narrower and not dont_use.
set families {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master getType] ne "CORE" || [$master isSequential] || $cell eq "" ||
            ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
            continue
        }
        set pins {}
        set defined 1
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            set function ""
            if {[$term getIoType] eq "OUTPUT"} {
                set function [get_property [lindex [get_lib_pins */$name/[$term getName]] 0] function]
                if {$function eq ""} {
                    set defined 0
                }
            }
            lappend pins [list [$term getName] [$term getIoType] $function]
        }
        if {$defined} {
            dict lappend families [list $vt [$master getHeight] [lsort $pins]] \
                [list [$master getWidth] $name $master [get_property $cell dont_use]]
        }
    }
}
set target_of {}
foreach members [dict values $families] {
    set members [lsort -integer -index 0 [lsort -index 1 $members]]
    foreach member $members {
        lassign $member width name
        set target ""
        foreach other $members {
            lassign $other other_width other_name other_master barred
            if {$other_width < $width && !$barred} {
                set target $other_master
            }
        }
        if {$target ne ""} {
            dict set target_of $name $target
        }
    }
}

# CANDIDATES
# Data-path cells only. Every cell with a pin on a clock net or on a port's net is left out, the tree and the port
# buffers among them, and so are hold buffers, dont-touch cells, the spare cells and the revision cells. The
# scan_en tree and the drivers of SRAM pins are left out too, since their long nets read slews well above the
# global-route estimate: one scan_en inverter taken from INVx3 to INVx1 here read 322 ps at sign-off against 320,
# and an inverter into three SRAM address pins taken from INVx5 to INVx2 read 324.7 ps where the estimate was under
# 304.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $net] 1
}
set enable_tree {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] &&
            ![dict exists $enable_tree [$inst getName]]} {
            dict set enable_tree [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
set candidates {}
set eligible 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch] || [string match hold* $name] ||
        [regexp {^(spare_|u_regs\.g_revision)} $name] || [dict exists $enable_tree $name] ||
        [regexp {^(ICG|DLL|DHL|DFF|SDF|ASYNC|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set outputs {}
    set excluded 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[dict exists $clock_nets [$net getName]] || [llength [$net getBTerms]]} {
            set excluded 1
        }
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set excluded 1
            }
        }
        if {[$pin isOutputSignal]} {
            lappend outputs [sta::find_pin "$name/[[$pin getMTerm] getName]"]
        }
    }
    if {$excluded || ![llength $outputs]} {
        continue
    }
    incr eligible
    if {[dict exists $target_of [$master getName]]} {
        dict set candidates $name [list $inst $outputs]
    }
}

proc sizing_slack {outputs} {
    set slack Inf
    foreach pin $outputs {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
            set slack [expr {min($slack, $pin_slack)}]
        }
    }
    return $slack
}

# TIMER CHECK
# A downsized cell on one of the worst paths must change its end's slack, and the swap back must restore it, or the
# timer has not seen the new master. The slack can rise, since the smaller input speeds up the cell's driver.
set probe ""
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$pin ne "NULL" && [$pin isOutputSignal] && [dict exists $candidates [[$pin getInst] getName]]} {
            set probe [$pin getInst]
            set probe_end [get_full_name [get_property $path endpoint]]
            break
        }
    }
    if {$probe ne ""} {
        break
    }
}
if {$probe eq ""} {
    error "size recovery: no candidate on the 100 worst setup paths to check the timer with"
}
proc sizing_end_slack {end} {
    return [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $end] 0] slack]
}
set probe_master [$probe getMaster]
set probe_target [dict get $target_of [$probe_master getName]]
set probe_slacks [list [sizing_end_slack $probe_end]]
$probe swapMaster $probe_target
lappend probe_slacks [sizing_end_slack $probe_end]
$probe swapMaster $probe_master
lappend probe_slacks [sizing_end_slack $probe_end]
lassign $probe_slacks probe_before probe_swapped probe_back
if {abs($probe_swapped - $probe_before) <= 0.001 || abs($probe_back - $probe_before) > 0.001} {
    error "size recovery: the timer did not follow a swap of [$probe getName] (slack $probe_slacks)"
}

# TAKE-BACK
# A new master moves its pins off the global routes, so the parasitics are estimated again before every check.
# After a batch, the batch's cells on each offending setup path go back, or failing that those on the path's nets.
# Hold offenders are sped up by lighter loads, so their nets are searched first. Slew and capacitance offenders are
# found by their nets. A cell taken back keeps its master for the rest of the step.
proc sizing_on_nets {nets batch} {
    set names {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            set name [[$pin getInst] getName]
            if {[dict exists $batch $name]} {
                lappend names $name
            }
        }
    }
    return $names
}

proc sizing_suspects {path batch on_path_first} {
    set names {}
    set nets {}
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $batch [$inst getName]]} {
            lappend names [$inst getName]
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    if {!$on_path_first || ![llength $names]} {
        set names [sizing_on_nets [lsort -unique $nets] $batch]
    }
    if {![llength $names]} {
        set nets {}
        foreach cell [get_fanin -to [get_property $path endpoint] -only_cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} {
                # A fan-in cell of the timer without a database instance has no master to take back.
                puts "size recovery: fan-in cell [get_full_name $cell] has no database instance, left out"
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
        }
        set names [sizing_on_nets $nets $batch]
    }
    return $names
}

proc sizing_limit_nets {file} {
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

# Returns the names to take back, or "unknown" where an offender has no cell of the batch to blame
proc sizing_offending {batch setup_margin setup_initial hold_margin hold_initial before} {
    set back {}
    foreach path [sizing_offenders max slow $setup_margin $setup_initial] {
        set names [sizing_suspects $path $batch 1]
        if {![llength $names]} {
            return unknown
        }
        lappend back {*}$names
    }
    foreach path [sizing_offenders min fast $hold_margin $hold_initial] {
        set names [sizing_suspects $path $batch 0]
        if {![llength $names]} {
            return unknown
        }
        lappend back {*}$names
    }
    lappend back {*}[sizing_on_nets [sizing_limit_nets $::env(OBJECTS_DIR)/5_1_grt_size_recovery_limits.rpt] $batch]
    if {![llength $back] && ([sta::max_slew_violation_count] > [dict get $before slew] ||
                             [sta::max_capacitance_violation_count] > [dict get $before capacitance])} {
        return unknown
    }
    return [lsort -unique $back]
}

# DOWNSIZING
# Each pass takes every candidate one step down, the most setup slack first, in batches that are timed again and
# checked. A cell that kept its new master has another go in the next pass.
set original {}
set passes 0
set batches 0
set taken_back 0
set pending [dict keys $candidates]
while {[llength $pending] && $passes < $max_passes} {
    incr passes
    set ranked {}
    foreach name $pending {
        set slack [sizing_slack [lindex [dict get $candidates $name] 1]]
        if {$slack >= $setup_margin + $guard} {
            lappend ranked [list $slack $name]
        }
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set pending {}
    for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
        set batch {}
        foreach entry [lrange $ranked $first [expr {$first + $batch_size - 1}]] {
            set name [lindex $entry 1]
            lassign [dict get $candidates $name] inst outputs
            if {[sizing_slack $outputs] < $setup_margin + $guard} {
                continue
            }
            set master [$inst getMaster]
            dict set batch $name [list $inst $master]
            $inst swapMaster [dict get $target_of [$master getName]]
        }
        incr batches
        while {[dict size $batch]} {
            estimate_parasitics -global_routing
            set back [sizing_offending $batch $setup_margin $setup_initial $hold_margin $hold_initial $before]
            if {$back eq "unknown"} {
                set back [dict keys $batch]
            }
            if {![llength $back]} {
                break
            }
            foreach name $back {
                lassign [dict get $batch $name] inst master
                $inst swapMaster $master
                dict unset batch $name
                incr taken_back
            }
        }
        dict for {name entry} $batch {
            lassign $entry inst master
            if {![dict exists $original $name]} {
                dict set original $name [$master getName]
            }
            if {[dict exists $target_of [[$inst getMaster] getName]]} {
                lappend pending $name
            }
        }
        puts [format "size recovery: pass %d batch %d, %d downsized, worst setup %.2f ps, worst hold %.2f ps" \
                  $passes $batches [dict size $batch] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
    }
}

# LEGALIZATION
# A narrower cell stays inside its old site, so legalization should move little.
set locations {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement
set moved 0
set displacement 0
foreach inst [$block getInsts] {
    lassign [dict get $locations [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    if {$x != $new_x || $y != $new_y} {
        incr moved
        incr displacement [expr {abs($new_x - $x) + abs($new_y - $y)}]
    }
}

estimate_parasitics -global_routing
set after [sizing_figures $block]
set_max_transition 320 [current_design]
set setup_offenders [llength [sizing_offenders max slow $setup_margin $setup_initial]]
set hold_offenders [llength [sizing_offenders min fast $hold_margin $hold_initial]]

# REPORT
set families_moved {}
set lines {}
dict for {name from} $original {
    set to [[[lindex [dict get $candidates $name] 0] getMaster] getName]
    if {$to ne $from} {
        dict incr families_moved [regsub -all {_ASAP7_75t_(SL|L|R)} "$from -> $to" ""]
        lappend lines "downsized $name $from -> $to"
    }
}
set report [open $::env(REPORTS_DIR)/5_1_grt_size_recovery.rpt w]
puts $report [format "setup margin %.1f ps at SS, hold margin %.1f ps at FF" $setup_margin $hold_margin]
puts $report "data-path cells $eligible  candidates with a smaller target [dict size $candidates]  scan_en tree cells\
              left out [dict size $enable_tree]"
puts $report [format "timer check %s %s -> %s  end slack %.2f, downsized %.2f, back %.2f ps" [$probe getName] \
                  [$probe_master getName] [$probe_target getName] {*}$probe_slacks]
puts $report "passes $passes  batches $batches  downsizings taken back $taken_back"
puts $report "cells downsized [llength $lines]"
foreach pair [lsort [dict keys $families_moved]] {
    puts $report [format "  %-28s %6d" $pair [dict get $families_moved $pair]]
}
foreach {label figures} [list before $before after $after] {
    puts $report [format "%-6s  standard-cell area %.2f um2" $label [dict get $figures area]]
    puts $report [format "%-6s  setup slow worst %.2f ps  hold fast worst %.2f ps" $label \
                      [dict get $figures setup] [dict get $figures hold]]
    puts $report [format "%-6s  max slew violations %d  max capacitance violations %d" $label \
                      [dict get $figures slew] [dict get $figures capacitance]]
}
puts $report "ends below their bound after: setup $setup_offenders  hold $hold_offenders"
puts $report [format "legalization moved %d cells, %.3f um in all" $moved [expr {double($displacement) / $dbu}]]
puts $report "run time [expr {[clock seconds] - $sizing_start}] s"
puts $report [join $lines \n]
close $report

# CHECKS
set failures {}
if {$setup_offenders} {
    lappend failures "$setup_offenders setup ends at SS below their bound"
}
if {$hold_offenders} {
    lappend failures "$hold_offenders hold ends at FF below their bound"
}
foreach limit {slew capacitance} {
    if {[dict get $after $limit] > [dict get $before $limit]} {
        lappend failures "[dict get $after $limit] max $limit violations"
    }
}
if {[llength $failures]} {
    error "size recovery: [join $failures {, }]"
}
puts [format "size recovery: %d cells downsized, area %.2f -> %.2f um2" [llength $lines] [dict get $before area] \
          [dict get $after area]]
