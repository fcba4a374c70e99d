set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINTS
set setup_report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set lines [split [string trim [read $channel]] \n]
close $channel

# Scan inputs stay open until the chains are stitched, so an open SI is counted apart and is no fault.
set unstitched 0
set warnings {}
set heading ""
set items {}
foreach line [concat $lines {""}] {
    if {[regexp {^\s+(\S+)/SI$} $line -> name]} {
        set flop [$block findInst $name]
        if {$flop ne "NULL" && [[$flop findITerm SI] getNet] eq "NULL"} {
            incr unstitched
            dict set items $heading open 1
            continue
        }
    }
    if {[regexp {^\s} $line]} {
        dict lappend items $heading kept $line
        continue
    }
    if {$heading ne "" && ([dict exists $items $heading kept] || ![dict exists $items $heading open])} {
        lappend warnings $heading {*}[expr {[dict exists $items $heading kept] ? [dict get $items $heading kept] : {}}]
    }
    set heading $line
}
if {[llength $warnings]} {
    lappend faults "check_setup:\n[join $warnings \n]"
}
puts "checks: $unstitched scan inputs are open until the chains are stitched"

# Every object that the SDC names must exist. The getters are wrapped while the file is read again.
set ::unmatched_names {}
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach getter $getters {
    rename ::$getter ::checked_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
        set found [::checked_GETTER {*}$args]
        if {![llength $found]} {
            lappend ::unmatched_names "GETTER $args"
        }
        return $found
    }]
}
read_sdc $::env(FLOW_SDC)
foreach getter $getters {
    rename ::$getter {}
    rename ::checked_$getter ::$getter
}
foreach name $::unmatched_names {
    lappend faults "SDC names nothing: $name"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# SUPPLIES
# Before legalization the cells are off their rails, so only the grid and the macros can be checked.
if {![info exists grid_options]} {
    set grid_options {}
}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend faults "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply {*}$grid_options -error_file $::env(REPORTS_DIR)/grid_$supply.rpt} message]} {
        lappend faults "grid $supply: $message"
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAULT $fault"
    }
    error "checks: [llength $faults] faults"
}
puts "checks: constraints, macros and supplies clean"
