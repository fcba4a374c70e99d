read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set patch_file [file join [file dirname [info script]] patch.tsv]

# SPARE GROUPS
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> label]} {
        dict lappend groups $label $inst
    }
}
if {![dict size $groups]} {
    error "case: no spare group in $::env(CASE_SOURCE)"
}
set labels [lsort -dictionary [dict keys $groups]]
set first [lindex $labels 0]
set first_tie ""
foreach inst [dict get $groups $first] {
    if {[string match spare_g${first}_tielo* [$inst getName]]} {
        set first_tie $inst
    }
}
if {$first_tie eq ""} {
    error "case: group g$first has no tie cell"
}

proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "case: no cell $name"
    }
    return $inst
}

# A layout without spare clock gates has no case on them, and says so instead of writing a database.
proc spare_gate {label} {
    set inst [$::block findInst spare_g${label}_icg]
    if {$inst eq "NULL"} {
        puts "case: not applicable, the layout has no spare clock gate spare_g${label}_icg"
        exit 0
    }
    return $inst
}

# A dont_touch cell or net refuses any change, so an edit lifts it from what it changes and sets it back after.
proc loosen {inst} {
    $inst setDoNotTouch 0
    foreach pin [$inst getITerms] {
        if {[set net [$pin getNet]] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 0
        }
    }
}

proc fasten {inst} {
    $inst setDoNotTouch 1
    foreach pin [$inst getITerms] {
        if {[set net [$pin getNet]] ne "NULL" && [string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

proc remove_group {label} {
    set nets {}
    foreach inst [dict get $::groups $label] {
        loosen $inst
        foreach pin [$inst getITerms] {
            if {[set net [$pin getNet]] ne "NULL" && [string match spare_* [$net getName]]} {
                dict set nets [$net getName] $net
            }
            if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
                $pin disconnect
            }
        }
        odb::dbInst_destroy $inst
    }
    dict for {name net} $nets {
        odb::dbNet_destroy $net
    }
    puts "case: removed group g$label, [llength [dict get $::groups $label]] cells and [dict size $nets] nets"
}

# Names as the patch list writes them, with or without the database's escapes
proc cell_named {name} {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    foreach inst [$::block getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "case: no cell $name"
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" && [string match eco_* $name]} {
        set net [odb::dbNet_create $::block $name]
    } elseif {$net eq "NULL"} {
        error "case: no net $name"
    }
    return $net
}

# A pin moved onto a net, or cut from its net where the net is NULL, keeps the dont_touch of its cell and of
# the nets as they were.
proc move_pin {inst pin net} {
    set terminal [$inst findITerm $pin]
    if {$terminal eq "NULL"} {
        error "case: no pin [$inst getName]/$pin"
    }
    set held [$inst isDoNotTouch]
    set nets {}
    foreach item [list $net [$terminal getNet]] {
        if {$item ne "NULL"} {
            lappend nets $item
        }
    }
    set fixed [lmap item $nets {$item isDoNotTouch}]
    $inst setDoNotTouch 0
    foreach item $nets {
        $item setDoNotTouch 0
    }
    $terminal disconnect
    if {$net ne "NULL"} {
        $terminal connect $net
    }
    foreach item $nets state $fixed {
        $item setDoNotTouch $state
    }
    $inst setDoNotTouch $held
}

proc apply_patch {skip} {
    set channel [open $::patch_file]
    set made 0
    set row 0
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        lassign [split $line \t] instance pin net
        if {[incr row] <= $skip} {
            puts "case: patch row $row ($instance/$pin on $net) left out"
            continue
        }
        move_pin [cell_named $instance] $pin [net_named $net]
        incr made
    }
    close $channel
    puts "case: $made connections of [file tail $::patch_file] made"
}

proc revision_cell {bit part} {
    cell_named "u_regs.g_revision\[$bit\].u_bit.$part"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# EDIT
foreach edit $::env(CASE_EDIT) {
    switch -- $edit {
        remove_middle_group {
            remove_group [lindex $labels [expr {[llength $labels] / 2}]]
        }
        remove_farthest_group {
            # The group that leaves a register farthest from the next group, judged from the groups' centres.
            set centres {}
            dict for {label members} $groups {
                set x 0.0
                set y 0.0
                foreach inst $members {
                    lassign [centre $inst] cell_x cell_y
                    set x [expr {$x + $cell_x}]
                    set y [expr {$y + $cell_y}]
                }
                lappend centres $label [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            }
            set loss {}
            foreach inst [$block getInsts] {
                if {[string match spare_* [$inst getName]]
                        || ![regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
                    continue
                }
                lassign [centre $inst] x y
                set nearest ""
                set best Inf
                set second Inf
                foreach {label group_x group_y} $centres {
                    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
                    if {$distance < $best} {
                        set second $best
                        set best $distance
                        set nearest $label
                    } elseif {$distance < $second} {
                        set second $distance
                    }
                }
                if {![dict exists $loss $nearest] || [dict get $loss $nearest] < $second} {
                    dict set loss $nearest $second
                }
            }
            set worst ""
            dict for {label distance} $loss {
                if {$worst eq "" || $distance > [dict get $loss $worst]} {
                    set worst $label
                }
            }
            remove_group $worst
        }
        floating_input {
            set inst [spare spare_g${first}_nand0]
            loosen $inst
            [$inst findITerm A] disconnect
            fasten $inst
            puts "case: spare_g${first}_nand0/A disconnected"
        }
        touchable {
            [spare spare_g${first}_inv0] setDoNotTouch 0
            puts "case: spare_g${first}_inv0 without dont_touch"
        }
        loaded_output {
            set driver [spare spare_g${first}_inv0]
            set load [spare spare_g${first}_inv1]
            loosen $driver
            loosen $load
            [$load findITerm A] disconnect
            set net [odb::dbNet_create $block spare_g${first}_case]
            [$driver findITerm Y] connect $net
            [$load findITerm A] connect $net
            fasten $load
            fasten $driver
            puts "case: spare_g${first}_inv0/Y drives spare_g${first}_inv1/A"
        }
        unclocked_flop {
            set inst [spare spare_g${first}_dff0]
            loosen $inst
            [$inst findITerm CLK] disconnect
            fasten $inst
            puts "case: spare_g${first}_dff0/CLK disconnected"
        }
        misnamed {
            set inst [spare spare_g${first}_inv0]
            $inst rename spare_g${first}_inverter
            puts "case: spare_g${first}_inv0 renamed spare_g${first}_inverter"
        }
        missing_member {
            set inst [spare spare_g${first}_mux]
            loosen $inst
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
                    $pin disconnect
                }
            }
            odb::dbInst_destroy $inst
            fasten $first_tie
            puts "case: spare_g${first}_mux removed"
        }
        other_master {
            set inst [spare spare_g${first}_inv0]
            set master [[$inst getMaster] getName]
            regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
            set other [expr {[string match *_R $master] ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]
            loosen $inst
            $inst swapMaster [[ord::get_db] findMaster $other]
            fasten $inst
            puts "case: spare_g${first}_inv0 from $master to $other"
        }
        no_tie {
            set tie $first_tie
            set name [$tie getName]
            loosen $tie
            foreach pin [$tie getITerms] {
                if {[$pin isOutputSignal] && [set net [$pin getNet]] ne "NULL"} {
                    foreach load [$net getITerms] {
                        [$load getInst] setDoNotTouch 0
                        $load disconnect
                    }
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $tie
            foreach cell [dict get $groups $first] {
                if {$cell ne $tie} {
                    $cell setDoNotTouch 1
                }
            }
            puts "case: $name and its net removed"
        }
        tie_net_load {
            set second [lindex $labels 1]
            set load [spare spare_g${second}_nand0]
            set tie_net [[[spare spare_g${first}_nand0] findITerm A] getNet]
            loosen $load
            $tie_net setDoNotTouch 0
            [$load findITerm B] disconnect
            [$load findITerm B] connect $tie_net
            fasten $load
            $tie_net setDoNotTouch 1
            puts "case: spare_g${second}_nand0/B on [$tie_net getName]"
        }
        scan_spare {
            set flop [spare spare_g${first}_dff0]
            set clock [[$flop findITerm CLK] getNet]
            set tie_net [[$flop findITerm D] getNet]
            set location [$flop getLocation]
            loosen $flop
            foreach pin [$flop getITerms] {
                if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
                    $pin disconnect
                }
            }
            odb::dbInst_destroy $flop
            set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] spare_g${first}_dff0]
            $flop setLocation {*}$location
            $flop setPlacementStatus PLACED
            [$flop findITerm CLK] connect $clock
            foreach pin {D SI SE} {
                [$flop findITerm $pin] connect $tie_net
            }
            fasten $flop
            puts "case: spare_g${first}_dff0 made a scan flop with D, SI and SE tied"
        }
        gate_enable_tied {
            set gate [spare_gate $first]
            set tie_net [[$gate findITerm ENA] getNet]
            loosen $gate
            [$gate findITerm SE] disconnect
            [$gate findITerm SE] connect $tie_net
            fasten $gate
            puts "case: spare_g${first}_icg/SE on [$tie_net getName]"
        }
        gate_clocks_own_flops - gate_clocks_other_flop {
            set gate [spare_gate $first]
            set flops [list [spare spare_g${first}_dff0] [spare spare_g${first}_dff1]]
            if {$edit eq "gate_clocks_other_flop"} {
                set flops [list [spare spare_g[lindex $labels 1]_dff0]]
            }
            set net [odb::dbNet_create $block spare_g${first}_case_clock]
            $net setSigType CLOCK
            foreach inst [linsert $flops 0 $gate] {
                loosen $inst
            }
            [$gate findITerm GCLK] connect $net
            foreach flop $flops {
                [$flop findITerm CLK] disconnect
                [$flop findITerm CLK] connect $net
            }
            foreach inst [linsert $flops 0 $gate] {
                fasten $inst
            }
            puts "case: spare_g${first}_icg/GCLK clocks [join [lmap flop $flops {$flop getName}] {, }]"
        }
        revision_open {
            set drive [revision_cell 0 u_drive]
            move_pin $drive A NULL
            puts "case: [$drive getName]/A disconnected"
        }
        revision_other_tie - revision_foreign_tie {
            # Bit 0 reads 1 in release 1.2, so its buffer moves to its own tie-low, or to the tie-high of bit 1.
            set drive [revision_cell 0 u_drive]
            set tie [expr {$edit eq "revision_other_tie" ? [revision_cell 0 u_tie_lo] : [revision_cell 1 u_tie_hi]}]
            set net [[$tie findITerm [expr {$edit eq "revision_other_tie" ? "L" : "H"}]] getNet]
            move_pin $drive A $net
            puts "case: [$drive getName]/A on [$net getName] of [$tie getName]"
        }
        apply_patch {
            apply_patch 0
        }
        apply_patch_but_first {
            apply_patch 1
        }
        stray_eco_net {
            odb::dbNet_create $block eco_case_stray
            puts "case: net eco_case_stray made, in no patch"
        }
        unload_spare {
            # The flop's D pin is the one load of the last spare of the sample patch.
            set flop [cell_named {u_result.bundles[0]$_DFFE_PP_}]
            move_pin $flop D NULL
            puts "case: [$flop getName]/D disconnected from the sample patch's AO21"
        }
        cut_left_out_input {
            move_pin [spare spare_g52_ao21] B NULL
            puts "case: spare_g52_ao21/B, which the sample patch leaves on the tie, disconnected"
        }
        output_without_load {
            set inst [spare spare_g${first}_inv0]
            loosen $inst
            [$inst findITerm Y] connect [odb::dbNet_create $block spare_g${first}_case]
            fasten $inst
            puts "case: spare_g${first}_inv0/Y on a net without a load"
        }
        default {
            error "case: no edit $edit"
        }
    }
}

write_db $::env(CASE_DB)
