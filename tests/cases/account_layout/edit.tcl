read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set edit $::env(CASE_EDIT)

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

proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "case: no cell $name"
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

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# EDIT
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
            if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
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
    default {
        error "case: no edit $edit"
    }
}

write_db $::env(CASE_DB)
