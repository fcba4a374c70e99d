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

# SPARE CELLS
# Spares are added after global placement, so they are checked on the legal placement only. Every group holds its
# cells on their masters, every input but a clock or test enable on the group's tie and every output open, no spare
# lies in a macro's halo, spares are 1% to 2% of the cells, and every register lies within 20 um (Manhattan, centre
# to centre) of a spare cell.
if {$grid_options eq ""} {
    set spare_masters {
        inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
        nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L ao21 AO21x1_ASAP7_75t_L oa21 OA21x2_ASAP7_75t_L
        mux AO22x1_ASAP7_75t_L xor XOR2x1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L dly HB4xp67_ASAP7_75t_R
        dff0 DFFHQNx1_ASAP7_75t_L dff1 DFFHQNx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_R
    }
    if {$::env(SPARE_CLOCK) eq "gate"} {
        lappend spare_masters icg ICGx1_ASAP7_75t_L
    }
    set groups {}
    set registers {}
    set spare_centres {}
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        set box [$inst getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[regexp {^(spare_g[0-9]+)_(.*)$} $name -> group kind]} {
            dict set groups $group $kind $inst
            if {$kind ne "tielo"} {
                dict lappend spare_centres $group $centre
            }
        } elseif {![$master isBlock] && [regexp {^(SDF|DFF|DLL|DHL|ASYNC)} [$master getName]]} {
            lappend registers $centre
        }
        if {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr cells
        }
    }

    dict for {group members} $groups {
        if {[lsort [dict keys $members]] ne [lsort [dict keys $spare_masters]]} {
            lappend faults "spare group $group holds [lsort [dict keys $members]]"
            continue
        }
        set low [$block findNet ${group}_low]
        if {$low eq "NULL" || ![$low isDoNotTouch]} {
            lappend faults "spare group $group has no dont_touch tie net ${group}_low"
            continue
        }
        dict for {kind inst} $members {
            set name [$inst getName]
            if {[[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
                lappend faults "spare $name is [[$inst getMaster] getName], not [dict get $spare_masters $kind]"
            }
            if {$kind ni {dff0 dff1 icg} && ![$inst isDoNotTouch]} {
                lappend faults "spare $name is not dont_touch"
            }
            foreach pin [$inst getITerms] {
                set term [$pin getMTerm]
                set port [$term getName]
                set net [$pin getNet]
                if {[$term getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$port eq "CLK" || ($kind eq "icg" && $port in {SE GCLK})} {
                    if {$net eq "NULL"} {
                        lappend faults "spare $name/$port is open"
                    }
                } elseif {[$term getIoType] eq "INPUT" || $kind eq "tielo"} {
                    if {$net ne $low} {
                        lappend faults "spare $name/$port is not on ${group}_low"
                    }
                } elseif {$net ne "NULL"} {
                    lappend faults "spare output $name/$port drives [$net getName]"
                }
            }
            set box [$inst getBBox]
            foreach macro $macros {
                set outer [$macro getBBox]
                set halo [$macro getHalo]
                if {$halo ne "NULL" &&
                    [$box xMin] < [$outer xMax] + [$halo xMax] && [$outer xMin] - [$halo xMin] < [$box xMax] &&
                    [$box yMin] < [$outer yMax] + [$halo yMax] && [$outer yMin] - [$halo yMin] < [$box yMax]} {
                    lappend faults "spare $name lies in the halo of [$macro getName]"
                }
            }
        }
        set driver [$low getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getName] ne "${group}_tielo"} {
            lappend faults "spare tie net ${group}_low is not driven by ${group}_tielo"
        }
        foreach pin [$low getITerms] {
            if {![string match ${group}_* [[$pin getInst] getName]]} {
                lappend faults "spare tie net ${group}_low reaches [[$pin getInst] getName]"
            }
        }
    }

    set spare_count 0
    set boxes {}
    foreach centres [dict values $spare_centres] {
        incr spare_count [llength $centres]
        set xs [lmap centre $centres {lindex $centre 0}]
        set ys [lmap centre $centres {lindex $centre 1}]
        lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
                           [tcl::mathfunc::max {*}$ys] $centres]
    }
    set share [expr {$cells ? 100.0 * $spare_count / $cells : 0}]
    if {$share < 1.0 || $share > 2.0} {
        lappend faults [format "spares are %.2f%% of the cells (%d of %d), not 1%% to 2%%" $share $spare_count $cells]
    }

    # A group's box bounds the distance to its cells from below, which spares most of the search.
    set worst 0
    foreach register $registers {
        lassign $register x y
        set nearest Inf
        foreach box $boxes {
            lassign $box left bottom right top centres
            if {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top) >= $nearest} {
                continue
            }
            foreach centre $centres {
                set nearest [expr {min($nearest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
            }
        }
        set worst [expr {max($worst, $nearest)}]
    }
    set worst [expr {double($worst) / $micron}]
    if {$worst > 20.0} {
        lappend faults [format "a register lies %.1f um from the nearest spare cell" $worst]
    }
    puts [format "checks: %d spare groups, %d spare cells (%.2f%% of %d), worst register to spare %.1f um" \
              [dict size $groups] $spare_count $share $cells $worst]
}

# REVISION CELLS
# On the legal placement every revision bit keeps its tie-high, tie-low and buffer, held, with the buffer's input on
# one of its own ties and the pin of the other tie within 2 um of that input.
if {$grid_options eq ""} {
    set revision {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_regs\.g_revision\\\[([0-7])\\\]\.u_bit\.u_(tie_hi|tie_lo|drive)$} [$inst getName] -> bit kind]} {
            dict set revision $bit $kind $inst
            if {![$inst isDoNotTouch]} {
                lappend faults "revision cell [$inst getName] is not dont_touch"
            }
        }
    }
    set farthest 0.0
    for {set bit 0} {$bit < 8} {incr bit} {
        if {![dict exists $revision $bit] || [dict size [dict get $revision $bit]] != 3} {
            lappend faults "revision bit $bit does not have its three cells"
            continue
        }
        set input [[dict get $revision $bit drive] findITerm A]
        set high [[dict get $revision $bit tie_hi] findITerm H]
        set low [[dict get $revision $bit tie_lo] findITerm L]
        if {[$input getNet] eq "NULL" || [$input getNet] ni [list [$high getNet] [$low getNet]]} {
            lappend faults "revision bit $bit: the buffer's input is on neither of its ties"
            continue
        }
        set other [expr {[$input getNet] eq [$high getNet] ? $low : $high}]
        lassign [$input getAvgXY] - input_x input_y
        lassign [$other getAvgXY] - other_x other_y
        set distance [expr {double(abs($input_x - $other_x) + abs($input_y - $other_y)) / $micron}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > 2.0} {
            lappend faults [format "revision bit %d: the unused tie is %.2f um from the buffer's input" $bit $distance]
        }
    }
    puts [format "checks: %d revision bits, unused tie at most %.2f um from the buffer's input" [dict size $revision] \
              $farthest]
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAULT $fault"
    }
    error "checks: [llength $faults] faults"
}
puts "checks: constraints, macros and supplies clean"
