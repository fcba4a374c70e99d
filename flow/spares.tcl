set block [ord::get_db_block]
set database [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]

# CLOCK TREE PASS
# The file is sourced again before the clock tree is built (flow/cts.mk). flow/pre_cts.tcl takes every clock gate on
# a clock port's net for a unit gate and moves it under the north edge, so the spare gates are taken off clk while it
# runs and put back before the tree builder sees the net.
if {[$block findNet spare_g00_low] ne "NULL"} {
    set spare_gates {}
    foreach inst [$block getInsts] {
        if {[string match spare_g*_icg [$inst getName]]} {
            lappend spare_gates $inst
        }
    }
    set clock_net [[$block findBTerm clk] getNet]
    foreach gate $spare_gates {
        [$gate findITerm CLK] disconnect
    }
    source $::env(FLOW_DIR)pre_cts.tcl
    foreach gate $spare_gates {
        [$gate findITerm CLK] connect $clock_net
    }
    puts "spares: [llength $spare_gates] spare clock gates held off clk while the unit gates were placed"
    return
}

# GROUP CONTENT
# Two rows a group, the tie in the middle of the lower one. The flops are plain LVT flops, as every flop, and the
# buffer has the drive of the port buffers. AO22 with one of the inverters on the select makes the 2:1 mux that
# the kit lacks.
set lower_row {
    inv0 INVx2_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L
    nor0 NOR2x1_ASAP7_75t_L
    ao21 AO21x1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_R
    xor XOR2x1_ASAP7_75t_L
    dff0 DFFHQNx1_ASAP7_75t_L
}
set upper_row {
    inv1 INVx2_ASAP7_75t_L
    nand1 NAND2x1_ASAP7_75t_L
    nor1 NOR2x1_ASAP7_75t_L
    oa21 OA21x2_ASAP7_75t_L
    mux AO22x1_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L
    dly HB4xp67_ASAP7_75t_R
    dff1 DFFHQNx1_ASAP7_75t_L
}

# Flops on a spare clock gate of their own (gate) or on the gated clock of the nearest unit (unit)
set clocking $::env(SPARE_CLOCK)
if {$clocking ni {gate unit}} {
    error "spares: SPARE_CLOCK is '$clocking', not gate or unit"
}
if {$clocking eq "gate"} {
    lappend lower_row icg ICGx1_ASAP7_75t_L
}

set rows_width {}
foreach row [list $lower_row $upper_row] {
    set width 0
    foreach {kind name} $row {
        set master [$database findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        incr width [$master getWidth]
    }
    lappend rows_width $width
}
set group_width [tcl::mathfunc::max {*}$rows_width]

# KEEP-OUT
# Macros with the halo that the macro placement gave them, and every placement blockage. A group keeps a further
# micron from them.
set clearance [expr {round(1.0 * $micron)}]
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        error "spares: macro [$inst getName] has no halo"
    }
    lappend keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Margins keep groups off the edge cells and the two rows of unit clock gates under the north edge. The hook is
# sourced inside a procedure, so the procedures below take the area and its bounds as an argument.
set edge [expr {round(3.0 * $micron)}]
set area [dict create keep_out $keep_out \
              x_low [expr {[$core xMin] + $edge + $group_width / 2}] \
              x_high [expr {[$core xMax] - $edge - $group_width / 2}] \
              y_low [expr {[$core yMin] + $edge}] y_high [expr {[$core yMax] - $edge - 2 * $row_height}] \
              half_width [expr {$group_width / 2 + $clearance}] below [expr {$row_height + $clearance}] \
              above [expr {2 * $row_height + $clearance}] \
              core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

proc group_fits {area x y} {
    dict with area {
        if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
            return 0
        }
        set left [expr {$x - $half_width}]
        set right [expr {$x + $half_width}]
        set bottom [expr {$y - $below}]
        set top [expr {$y + $above}]
        foreach box $keep_out {
            lassign $box box_left box_bottom box_right box_top
            if {$left < $box_right && $box_left < $right && $bottom < $box_top && $box_bottom < $top} {
                return 0
            }
        }
    }
    return 1
}

# REGISTERS
# Flops and latches, with their centres
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|DLL|DHL|ASYNC)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $registers]} {
    error "spares: no register found"
}

# PLAN
# Groups sit on a centred lattice: points of a square grid of pitch p whose two indices have an even sum, so that
# every place lies within p (Manhattan) of a point. Points in a keep-out are dropped. Then, while a register lies
# beyond reach of every point, the farthest one gets a group: of the places within its reach that fit, on a grid of
# a micron, the one that brings the most other registers within reach.
proc plan_groups {area registers pitch reach step x_offset y_offset} {
    lassign [dict get $area core] core_left core_bottom core_right core_top
    set points {}
    set columns [expr {int(($core_right - $core_left) / $pitch) + 2}]
    set lines [expr {int(($core_top - $core_bottom) / $pitch) + 2}]
    set x_start [expr {($core_left + $core_right - ($columns - 1) * $pitch) / 2 + $x_offset}]
    set y_start [expr {($core_bottom + $core_top - ($lines - 1) * $pitch) / 2 + $y_offset}]
    set dropped 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set line [expr {$column % 2}]} {$line < $lines} {incr line 2} {
            set x [expr {$x_start + $column * $pitch}]
            set y [expr {$y_start + $line * $pitch}]
            if {$x < $core_left || $x > $core_right || $y < $core_bottom || $y > $core_top} {
                continue
            }
            set x [expr {max([dict get $area x_low], min([dict get $area x_high], $x))}]
            set y [expr {max([dict get $area y_low], min([dict get $area y_high], $y))}]
            if {[group_fits $area $x $y]} {
                lappend points [list $x $y]
            } else {
                incr dropped
            }
        }
    }
    set lattice [llength $points]

    set distances {}
    foreach record $registers {
        lassign $record - x y
        set nearest Inf
        foreach point $points {
            set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
        }
        lappend distances $nearest
    }
    set radius [expr {$reach / $step}]
    while 1 {
        set worst -1
        set index 0
        foreach distance $distances {
            if {$distance > $worst} {
                set worst $distance
                set worst_index $index
            }
            incr index
        }
        if {$worst <= $reach} {
            break
        }
        lassign [lindex $registers $worst_index] - x y
        set uncovered {}
        foreach record $registers distance $distances {
            lassign $record - register_x register_y
            if {$distance > $reach && abs($register_x - $x) + abs($register_y - $y) <= 2 * $reach} {
                lappend uncovered [list $register_x $register_y]
            }
        }
        set best ""
        set best_count 0
        for {set dx -$radius} {$dx <= $radius} {incr dx} {
            set span [expr {$radius - abs($dx)}]
            for {set dy -$span} {$dy <= $span} {incr dy} {
                set try_x [expr {$x + $dx * $step}]
                set try_y [expr {$y + $dy * $step}]
                if {![group_fits $area $try_x $try_y]} {
                    continue
                }
                set count 0
                foreach place $uncovered {
                    if {abs([lindex $place 0] - $try_x) + abs([lindex $place 1] - $try_y) <= $reach} {
                        incr count
                    }
                }
                if {$count > $best_count} {
                    set best [list $try_x $try_y]
                    set best_count $count
                }
            }
        }
        if {$best eq ""} {
            error "spares: no place for a group within reach of the register at [expr {double($x) / $step}]\
                   [expr {double($y) / $step}] um"
        }
        lappend points $best
        lassign $best point_x point_y
        set distances [lmap record $registers distance $distances {
            expr {min($distance, abs([lindex $record 1] - $point_x) + abs([lindex $record 2] - $point_y))}
        }]
    }
    return [list $points $lattice $dropped [tcl::mathfunc::max {*}$distances]]
}

# The lattice is tried at 25 offsets, a fifth of the pitch apart, and the plan with the fewest groups is kept. A
# pitch and reach of 14.5 um gave 69 groups on the global placement of release 1.1, 1.3% of the cells, and after
# legalization every register lay within 14.1 um of a spare cell, well inside the 20 um allowed. A reach of 15 um
# gave 65 groups, under 1.3%, and 14 um gave 76.
set pitch [expr {round(14.5 * $micron)}]
set reach [expr {round(14.5 * $micron)}]
set plan ""
for {set i 0} {$i < 5} {incr i} {
    for {set j 0} {$j < 5} {incr j} {
        set candidate [plan_groups $area $registers $pitch $reach $micron [expr {($i - 2) * $pitch / 5}] \
                           [expr {($j - 2) * $pitch / 5}]]
        set count [llength [lindex $candidate 0]]
        if {$plan eq "" || $count < [llength [lindex $plan 0]] ||
            ($count == [llength [lindex $plan 0]] && [lindex $candidate 3] < [lindex $plan 3])} {
            set plan $candidate
        }
    }
}
lassign $plan points lattice_count dropped reached
set added [expr {[llength $points] - $lattice_count}]

# Groups are numbered by place, south to north, then west to east
set points [lsort -integer -index 0 $points]
set points [lsort -integer -index 1 $points]

# NETS TO TAP
# The spare gate's test enable joins the scan_en tree at the net of the nearest SE pin that sees scan_en through an
# even number of inverters. The port's own net is held as it is and is left out.
set scan_enable_nets {}
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
set visited {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master] && ![dict exists $visited [$inst getName]]} {
            dict set visited [$inst getName] 1
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending [list $output [expr {$inverted ^ [string match INV* $master]}]]
            }
        } elseif {!$inverted && ![$net isDoNotTouch] && [[$pin getMTerm] getName] eq "SE"} {
            lappend scan_enable_nets [list $net {*}[lrange [$pin getAvgXY] 1 2]]
        }
    }
}
if {$clocking eq "gate" && ![llength $scan_enable_nets]} {
    error "spares: no SE pin on the scan_en tree"
}

# The flops of a group take the clock net of the nearest clk register behind a unit gate. A unit gate is a clock
# gate whose clock pin is on the clk port's net.
set clock_port_net [[$block findBTerm clk] getNet]
set gated_registers {}
foreach record $registers {
    lassign $record inst x y
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set net [$pin getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set net NULL
            break
        }
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        if {[string match ICG* $driver_master]} {
            break
        }
        if {![regexp {^(BUF|CKINV|INV)} $driver_master]} {
            set net NULL
            break
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    if {$net ne "NULL" && [[$driver_inst findITerm CLK] getNet] eq $clock_port_net} {
        lappend gated_registers [list [[$pin getNet] getName] $x $y [$driver_inst getName]]
    }
}
if {$clocking eq "unit" && ![llength $gated_registers]} {
    error "spares: no clk register behind a unit clock gate"
}

proc nearest_record {records x y} {
    set best ""
    foreach record $records {
        set distance [expr {abs([lindex $record 1] - $x) + abs([lindex $record 2] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $record
            set best_distance $distance
        }
    }
    return $best
}

# GROUPS
# Each group is set on two rows centred on its point, cell by cell from the west, in the orientation of its row.
# Detailed placement legalizes them with everything else.
proc row_at {block x y} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

set report [open $::env(REPORTS_DIR)/3_4_spares.rpt w]
set group 0
set created 0
foreach point $points {
    lassign $point x y
    set prefix [format spare_g%02d $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    $low setSigType SIGNAL
    set lower [row_at $block $x [expr {$y - $row_height / 2}]]
    set upper [row_at $block $x [expr {[lindex [$lower getOrigin] 1] + $row_height}]]
    foreach row [list $lower $upper] content [list $lower_row $upper_row] width $rows_width {
        lassign [$row getOrigin] row_x row_y
        set place_x [expr {$row_x + (($x - $width / 2 - $row_x) / $site_width) * $site_width}]
        foreach {kind name} $content {
            set master [$database findMaster $name]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient [$row getOrient]
            $inst setLocation $place_x $row_y
            $inst setPlacementStatus PLACED
            incr place_x [$master getWidth]
            incr created
            dict set group_cells $prefix $kind $inst
        }
    }

    # Every input on the tie, every output open
    foreach {kind inst} [dict get $group_cells $prefix] {
        foreach pin [$inst getITerms] {
            set term [$pin getMTerm]
            if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} {
                continue
            }
            set name [$term getName]
            if {($kind eq "icg" && $name in {CLK SE}) || ([string match dff* $kind] && $name eq "CLK")} {
                continue
            }
            $pin connect $low
        }
    }
    [[dict get $group_cells $prefix tielo] findITerm L] connect $low

    # Clocks
    if {$clocking eq "gate"} {
        set icg [dict get $group_cells $prefix icg]
        [$icg findITerm CLK] connect $clock_port_net
        set enable [nearest_record $scan_enable_nets $x $y]
        [$icg findITerm SE] connect [lindex $enable 0]
        set gated [odb::dbNet_create $block ${prefix}_clock]
        $gated setSigType CLOCK
        [$icg findITerm GCLK] connect $gated
        set source "spare gate, SE on [[lindex $enable 0] getName]"
    } else {
        set register [nearest_record $gated_registers $x $y]
        set gated [$block findNet [lindex $register 0]]
        set source "[lindex $register 3] net [lindex $register 0]"
    }
    foreach kind {dff0 dff1} {
        [[dict get $group_cells $prefix $kind] findITerm CLK] connect $gated
    }

    # The combinational cells, the tie and its net are held from now on. The flops and the gate stay free until the
    # clock tree is built, since the tree builder stops at a dont_touch flop (flow/post_cts.tcl holds them).
    $low setDoNotTouch 1
    foreach {kind inst} [dict get $group_cells $prefix] {
        if {$kind ni {dff0 dff1 icg}} {
            $inst setDoNotTouch 1
        }
    }
    puts $report [format "%s  %.2f %.2f  clock %s" $prefix [expr {double($x) / $micron}] \
                      [expr {double($y) / $micron}] $source]
    incr group
}
global_connect

set spare_count [expr {$created - $group}]
set summary [format "spares: %d groups (%d on the lattice, %d dropped in keep-outs, %d added),\
    %d spare cells and %d ties, clocking %s, every register within %.1f um of a group's centre" \
    $group $lattice_count $dropped $added $spare_count $group $clocking [expr {double($reached) / $micron}]]
puts $report $summary
close $report
puts $summary
