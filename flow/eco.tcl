source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)parasitics.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set objects $::env(OBJECTS_DIR)

# TARGETS
# Setup at SS is held to the release's 5 ps. Hold at FF is repaired only where it fails, because any margin above zero
# also pads the ends that meet it narrowly. The clock tree and global route stages leave hold its 5 ps. A layout may
# set its own setup target (ECO_SETUP_TARGET, in ps; grade.mk).
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] && $::env(ECO_SETUP_TARGET) ne "" ?
                        double($::env(ECO_SETUP_TARGET)) : 5.0}]
set hold_target 0.0

proc slack_summary {corner delay target} {
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max $target] {
        set total [expr {$total + [get_property $end slack]}]
        incr failing
    }
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
    return [list $worst $total $failing]
}

# PARASITICS AND CONSTRAINTS
# The SDC is read again after the extraction, so that its port delays count from the mean arrival on the routed
# tree, as at sign-off.
write_def $objects/5_4_eco_before.def
extract_routed $objects/5_4_eco_before.def $objects/5_4_eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)scan_enable.tcl
read_spef $objects/5_4_eco_before.spef

set before_setup [slack_summary slow max $setup_target]
set before_hold [slack_summary fast min $hold_target]
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $report [format "before  setup slow  worst %8.1f ps  tns %8.1f ps  below %.0f ps %d" {*}[lrange $before_setup 0 1] \
                      $setup_target [lindex $before_setup 2]]
puts $report [format "before  hold  fast  worst %8.1f ps  tns %8.1f ps  below %.0f ps %d" {*}[lrange $before_hold 0 1] \
                      $hold_target [lindex $before_hold 2]]

if {[lindex $before_setup 2] + [lindex $before_hold 2] == 0} {
    puts $report "no end below its target at SS or FF, layout unchanged"
    close $report
    file copy -force $results/5_3_fillcell.odb $results/5_4_eco.odb
    file mtime $results/5_4_eco.odb [clock seconds]
    exit
}

# SNAPSHOT
# The spare and revision cells must be dont_touch, so that the repairs pass them by.
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[regexp {^(spare_|u_regs\.g_revision)} [$inst getName]] && ![$inst isDoNotTouch]} {
        error "eco: [$inst getName] is not dont_touch"
    }
}

# REPAIR
# Sizing is tried alone first, then with buffers. Pins are not swapped and no logic is rebuilt, which keeps the
# netlist's form for the equivalence check, and the repair itself moves no cell and leaves the clock tree alone. The
# repairs aim 2 ps past the target, because the nets that they change are estimated until they are routed again.
remove_fillers
global_route -start_incremental

set repair_options [list -setup_margin [expr {$setup_target + 2}] -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
                        -skip_cell_moves -verbose]
if {[lindex [slack_summary slow max $setup_target] 2]} {
    repair_timing -setup {*}$repair_options -skip_buffering -skip_buffer_removal
}
if {[lindex [slack_summary slow max $setup_target] 2]} {
    repair_timing -setup {*}$repair_options
}
# A hold margin just under zero keeps the repair to the ends that miss. At zero or above, the layout tool also pads
# every end that meets hold narrowly, which took 1,205 buffers for a single end at -0.7 ps.
if {[lindex [slack_summary fast min $hold_target] 2]} {
    repair_timing -hold -hold_margin -0.001 -skip_pin_swap -verbose
}

detailed_placement
check_placement -verbose

# REROUTE
# Every net of a cell that was resized, added or moved loses its wires and is routed again from the incremental
# global routes.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
        lappend changed $inst
    }
    if {[regexp {^(spare_|u_regs\.g_revision)} $name] &&
        (![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [lindex $now 0])} {
        error "eco: $name was added or changed its master"
    }
}
set rerouted {}
foreach inst $changed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
set router_violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set router_violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# PARASITICS AFTER
write_def $objects/5_4_eco_after.def
extract_routed $objects/5_4_eco_after.def $objects/5_4_eco_after.spef
set after_setup [slack_summary slow max $setup_target]
set after_hold [slack_summary fast min $hold_target]

# REPORT
set resized {}
set added {}
set moved 0
foreach inst $changed {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $placed $name]} {
        lappend added "$name $master"
    } elseif {[lindex [dict get $placed $name] 0] ne $master} {
        lappend resized "$name [lindex [dict get $placed $name] 0] -> $master"
    } else {
        incr moved
    }
}
puts $report [format "after   setup slow  worst %8.1f ps  tns %8.1f ps  below %.0f ps %d" {*}[lrange $after_setup 0 1] \
                      $setup_target [lindex $after_setup 2]]
puts $report [format "after   hold  fast  worst %8.1f ps  tns %8.1f ps  below %.0f ps %d" {*}[lrange $after_hold 0 1] \
                      $hold_target [lindex $after_hold 2]]
puts $report "cells resized [llength $resized]"
puts $report "buffers added [llength $added]"
puts $report "cells moved $moved"
puts $report "nets rerouted [dict size $rerouted]"
puts $report "router violations $router_violations"
puts $report "antenna violations $antenna_violations"
foreach line $resized {
    puts $report "resized $line"
}
foreach line $added {
    puts $report "added $line"
}
close $report

if {$router_violations || $antenna_violations} {
    error "eco: $router_violations router violations and $antenna_violations antenna violations left"
}
orfs_write_db $results/5_4_eco.odb
