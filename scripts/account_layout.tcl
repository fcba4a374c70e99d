# INPUTS
# A missing input stops the account, so that nothing is ever counted as zero for want of a file.
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "account: $name is not set"
    }
    return [string trim $::env($name)]
}

proc present {file what} {
    if {![file isfile $file]} {
        error "account: $what $file is missing"
    }
}

set database [setting ACCOUNT_DB]
present $database database
set report_file [setting ACCOUNT_REPORT]
set listing_file [setting ACCOUNT_LISTING]
set reference_file ""
if {[info exists ::env(ACCOUNT_REFERENCE)]} {
    set reference_file [string trim $::env(ACCOUNT_REFERENCE)]
}
if {$reference_file ne ""} {
    present $reference_file "reference listing"
}

set corners {ss tt ff}
set liberty {}
foreach corner $corners {
    set files [concat [setting ACCOUNT_LIBERTY_[string toupper $corner]] [setting ACCOUNT_LIBERTY_SRAM]]
    foreach file $files {
        present $file "Liberty file"
    }
    dict set liberty $corner $files
}
set_thread_count [setting ACCOUNT_THREADS]

# LIBRARIES AND DATABASE
# The SRAM views are typical only. Every corner reads them so that the macros link, and their leakage is reported
# at TT alone, apart from the standard cells.
define_corners {*}$corners
dict for {corner files} $liberty {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# KIND OF CELL
# Taps, end caps, fill and decap are known by their LEF class first. Sign-off's placed cells and cell area leave
# them out, and the macros too.
set master_kinds {}
proc kind {inst} {
    global master_kinds
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $master_kinds $name]} {
        return [dict get $master_kinds $name]
    }
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type eq "CORE_SPACER"} {
        set kind [expr {[string match DECAP* $name] ? "decap" : "fill"}]
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind tap
    } else {
        switch -regexp -- $name {
            {^(FILLER|DECAP|TAPCELL)} { error "account: $name has LEF class $type" }
            {^TIE} { set kind tie }
            {^ICG} { set kind clock_gate }
            {^(SDF|DFF|DHL|DLL|ASYNC)} { set kind register }
            {^(BUF|HB[0-9])} { set kind buffer }
            {^INV} { set kind inverter }
            default { set kind logic }
        }
    }
    dict set master_kinds $name $kind
    return $kind
}

proc counted {inst} {
    expr {[kind $inst] ni {macro tap fill decap}}
}

proc is_buffer {inst} {
    expr {[kind $inst] in {buffer inverter}}
}

proc threshold {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        error "account: no Vt in the name of $master ([$inst getName])"
    }
    return $vt
}

proc area {inst} {
    set master [$inst getMaster]
    expr {wide([$master getWidth]) * [$master getHeight]}
}

# ORIGIN
# Names that the flow's steps give, tried in this order. Registers and clock gates keep the names of the RTL. Any
# other cell that no pattern names is counted as other, so that cells of a new step do not pass for synthesis.
set origins {
    {^hold[0-9]+$}                  hold
    {^(clkbuf|clkload)_}            clock_tree
    {^sram_clock_buffer}            clock_tree
    {^(input|output)[0-9]+$}        port_buffer
    {^port_buffer}                  port_buffer
    {^scan_out_buffer}              port_buffer
    {^(rebuffer|split|wire|place|clone|gate_clone|max_length|load_slew)[0-9]*} repair
    {^scan_lockup}                  scan_lockup
    {^_[0-9]+_$}                    synthesis
}
proc origin {inst} {
    global origins
    set name [$inst getName]
    foreach {pattern label} $origins {
        if {[regexp $pattern $name]} {
            return $label
        }
    }
    switch -- [kind $inst] {
        tie { return tie }
        register - clock_gate { return synthesis }
    }
    return other
}

# NETS
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [list cell [$pin getInst]]
        }
    }
    return {none {}}
}

proc input_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    error "account: [$inst getName] has no connected input"
}

# LOADS OF A HOLD CHAIN
# A hold buffer is classed by what drives its chain of hold buffers and by every kind of pin that the chain finally
# feeds, joined by "+" where there are several.
proc sinks_of {inst} {
    set found {}
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [set net [$pin getNet]] eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || [$load getInst] eq $inst} {
                continue
            }
            set other [$load getInst]
            if {[string match hold* [$other getName]]} {
                lappend found {*}[sinks_of $other]
            } elseif {[[$other getMaster] isBlock]} {
                lappend found sram_input
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend found scan_input
            } elseif {[kind $other] eq "register"} {
                lappend found register_data
            } elseif {[kind $other] eq "clock_gate"} {
                lappend found clock_gate_enable
            } else {
                lappend found logic
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend found output_port
        }
    }
    return $found
}

proc source_of {inst} {
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [set net [$pin getNet]] eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return input_port
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set other [$driver getInst]
            if {[string match hold* [$other getName]]} {
                return [source_of $other]
            }
            if {[origin $other] eq "port_buffer"} {
                return input_port
            }
            if {[[$other getMaster] isBlock]} {
                return sram_output
            }
            return [kind $other]
        }
    }
    return none
}

# CLOCK GATE OF A REGISTER
# The clock pin is traced back through the tree's buffers and inverters to the first clock gate. A register whose
# clock reaches a port or another cell first is not gated, and is named by that port or cell.
set net_gates {}
proc gate_of {net} {
    global net_gates
    if {![dict exists $net_gates $net]} {
        lassign [driver $net] type object
        if {$type eq "port"} {
            set gate port:$object
        } elseif {$type eq "none"} {
            error "account: clock net [$net getName] has no driver"
        } elseif {[kind $object] eq "clock_gate"} {
            set gate [$object getName]
        } elseif {[is_buffer $object]} {
            set gate [gate_of [input_net $object]]
        } else {
            set gate [kind $object]:[$object getName]
        }
        dict set net_gates $net $gate
    }
    dict get $net_gates $net
}

proc clock_gate_of {inst} {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
            if {[$pin getNet] eq "NULL"} {
                error "account: clock pin of [$inst getName] is not connected"
            }
            return [gate_of [$pin getNet]]
        }
    }
    error "account: register [$inst getName] has no clock pin"
}

# SCAN ENABLE TREE
# Buffers and inverters reached from the scan_en port through buffers and inverters alone.
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
    error "account: the database has no scan_en port"
}
set scan_tree {}
set scan_tree_nets 0
set scan_tree_widest 0
set scan_tree_pins 0
set pending {}
if {[$scan_port getNet] ne "NULL"} {
    lappend pending [$scan_port getNet]
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        incr loads
        set inst [$load getInst]
        if {![is_buffer $inst]} {
            incr scan_tree_pins
        } elseif {![dict exists $scan_tree [$inst getName]]} {
            dict set scan_tree [$inst getName] 1
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend pending [$pin getNet]
                }
            }
        }
    }
    incr scan_tree_nets
    set scan_tree_widest [expr {max($scan_tree_widest, $loads)}]
}

# LEAKAGE
# No activity file and no constraints are read, so no clock is defined. The inputs get the tool's default activity,
# set here by hand, and the duty that weighs each cell's leakage states is propagated through the cell functions.
set activity "none read; every input at 0.1 transitions a cycle and duty 0.5, propagated through the cell functions"
set_power_activity -input -activity 0.1 -duty 0.5

# Per-instance figures come as JSON, with names escaped as JSON strings. The groups' total is read to check the sum.
set all_cells [get_cells *]
set leakage {}
set group_leakage {}
foreach corner $corners {
    set scratch [file rootname $report_file].$corner.json
    report_power -corner $corner -instances $all_cells -format json -digits 6 > $scratch
    set channel [open $scratch]
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*"name": "(.*)",$} $line -> name]} {
            set name [string map [list "\\\\" "\\" "\\\"" "\""] $name]
        } elseif {[regexp {^\s*"leakage": ([-+.0-9eE]+),?$} $line -> value]} {
            dict set leakage $corner $name $value
        }
    }
    close $channel

    report_power -corner $corner -format json -digits 6 > $scratch
    set channel [open $scratch]
    set group ""
    set sum 0.0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*"([A-Za-z]+)": \{$} $line -> group]} {
            continue
        }
        if {$group in {Sequential Combinational Clock} && [regexp {^\s*"leakage": ([-+.0-9eE]+),?$} $line -> value]} {
            set sum [expr {$sum + $value}]
        }
    }
    close $channel
    file delete $scratch
    dict set group_leakage $corner $sum
    if {[dict size [dict get $leakage $corner]] != [llength $all_cells]} {
        error "account: $corner power report lists [dict size [dict get $leakage $corner]] of [llength $all_cells] cells"
    }
}

# REFERENCE
set reference {}
if {$reference_file ne ""} {
    set channel [open $reference_file]
    foreach line [split [string trim [read $channel]] \n] {
        if {[string match #* $line]} {
            continue
        }
        lassign [split $line \t] name master
        dict set reference $name $master
    }
    close $channel
}

# COUNT
proc add {table key {amount 1}} {
    upvar $table counts
    if {[dict exists $counts $key]} {
        dict set counts $key [expr {[dict get $counts $key] + $amount}]
    } else {
        dict set counts $key $amount
    }
}

set figures {}
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [kind $inst]
    if {![counted $inst]} {
        add figures others.$kind
        add figures others.$kind.area [area $inst]
        foreach corner $corners {
            add figures others.$kind.leakage.$corner [dict get $leakage $corner $name]
        }
        continue
    }
    set vt [threshold $inst]
    set label [origin $inst]
    if {[dict exists $scan_tree $name] && $label ni {synthesis hold}} {
        set label scan_enable_tree
    }
    add figures cells
    add figures area [area $inst]
    add figures kind.$kind
    add figures vt.$vt
    add figures vt.$vt.area [area $inst]
    add figures origin.$label
    add figures origin.$label.area [area $inst]
    add figures origin.$label.$kind
    add figures origin.$label.vt.$vt
    set row [list $name $master $kind $label $vt]
    foreach corner $corners {
        set value [dict get $leakage $corner $name]
        if {$value <= 0} {
            error "account: $name ($master) has no leakage at $corner"
        }
        add figures leakage.$corner $value
        add figures leakage.$corner.vt.$vt $value
        add figures leakage.$corner.origin.$label $value
        lappend row [format %.6g [expr {$value * 1e9}]]
    }
    lappend rows [join $row \t]

    if {$label eq "hold"} {
        add figures hold_buffers.[source_of $inst].[join [lsort -unique [sinks_of $inst]] +]
    }

    if {[dict size $reference] && [dict exists $reference $name]} {
        set before [dict get $reference $name]
        if {$before ne $master} {
            set change resized
            if {[regexp {^DFF} $before] && [regexp {^SDF} $master]} {
                set change scan_swap
            } elseif {[regsub {_ASAP7_75t_[A-Z]+$} $before {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
                set change threshold_swap
            }
            add figures change.$change
        }
    } elseif {[dict size $reference]} {
        add figures change.added
    }

    # Scan hop into this register
    set pin [$inst findITerm SI]
    if {$pin eq "NULL"} {
        continue
    }
    if {[set net [$pin getNet]] eq "NULL"} {
        add figures scan_hops.unconnected
        continue
    }
    set holds 0
    while {1} {
        lassign [driver $net] type object
        if {$type ne "cell" || ![is_buffer $object]} {
            break
        }
        if {[origin $object] eq "hold"} {
            incr holds
        }
        set net [input_net $object]
    }
    if {$type eq "none"} {
        error "account: scan input of $name has no driver"
    } elseif {$type eq "port"} {
        add figures scan_hops.from_port
        add figures scan_hops.from_port.hold_buffers $holds
        continue
    } elseif {[kind $object] ne "register"} {
        add figures scan_hops.from_[kind $object]
        continue
    }
    set from [clock_gate_of $object]
    set to [clock_gate_of $inst]
    set class [expr {$from eq $to ? "within_gate" : "crossing_gates"}]
    add figures scan_hops
    add figures scan_hops.hold_buffers $holds
    add figures scan_hops.$class
    add figures scan_hops.$class.hold_buffers $holds
    if {$holds} {
        add figures scan_hops.$class.with_hold_buffers
    }
    if {$from ne $to && ([string match *:* $from] != [string match *:* $to])} {
        add figures scan_hops.crossing_gates.gated_and_ungated
    }
}

if {[dict size $reference]} {
    dict for {name master} $reference {
        if {[$block findInst $name] eq "NULL"} {
            add figures change.removed
        }
    }
}

# REPORT
# One figure a line, its label and then its value. Areas are in um2, leakage in mW.
proc figure {name {default 0}} {
    global figures
    expr {[dict exists $figures $name] ? [dict get $figures $name] : $default}
}
proc um2 {value} {
    global dbu
    format %.2f [expr {double($value) / $dbu / $dbu}]
}
proc mw {value} {
    format %.4f [expr {$value * 1e3}]
}
proc percent {part whole} {
    format %.2f [expr {100.0 * $part / $whole}]
}

set cells [figure cells]
if {$cells == 0} {
    error "account: no placed standard cell in $database"
}
set lines [list "database $database"]
lappend lines "cells $cells"
lappend lines "cell_area_um2 [um2 [figure area]]"
foreach kind {macro tap fill decap} {
    lappend lines "${kind}_cells [figure others.$kind]"
    lappend lines "${kind}_area_um2 [um2 [figure others.$kind.area]]"
}

foreach vt {L R SL} {
    lappend lines "vt.$vt.cells [figure vt.$vt]"
    lappend lines "vt.$vt.cells_pct [percent [figure vt.$vt] $cells]"
    lappend lines "vt.$vt.area_um2 [um2 [figure vt.$vt.area]]"
    lappend lines "vt.$vt.area_pct [percent [figure vt.$vt.area] [figure area]]"
}
lappend lines "slvt_share_pct [percent [figure vt.SL] $cells]"

set listed {}
foreach key [lsort [dict keys $figures]] {
    if {[regexp {^(kind|origin|hold_buffers|change)\.} $key] && ![string match *.area $key]} {
        lappend listed "$key [dict get $figures $key]"
    } elseif {[regexp {^origin\.[a-z_]+\.area$} $key]} {
        lappend listed "${key}_um2 [um2 [dict get $figures $key]]"
    }
}
lappend lines {*}$listed
lappend lines "hold_buffers [figure origin.hold]"
lappend lines "repair_buffers [figure origin.repair]"
lappend lines "port_buffers [figure origin.port_buffer]"
lappend lines "clock_tree_buffers [figure origin.clock_tree]"

lappend lines "scan_enable_tree [figure origin.scan_enable_tree]"
lappend lines "scan_enable_tree.repeaters_all_origins [dict size $scan_tree]"
foreach vt {L R SL} {
    lappend lines "scan_enable_tree.vt.$vt [figure origin.scan_enable_tree.vt.$vt]"
}
lappend lines "scan_enable_tree.nets $scan_tree_nets"
lappend lines "scan_enable_tree.widest_net_loads $scan_tree_widest"
lappend lines "scan_enable_tree.pins $scan_tree_pins"

foreach key {scan_hops scan_hops.hold_buffers scan_hops.within_gate scan_hops.within_gate.with_hold_buffers
        scan_hops.within_gate.hold_buffers scan_hops.crossing_gates scan_hops.crossing_gates.with_hold_buffers
        scan_hops.crossing_gates.hold_buffers scan_hops.crossing_gates.gated_and_ungated scan_hops.from_port
        scan_hops.from_port.hold_buffers scan_hops.unconnected} {
    lappend lines "$key [figure $key]"
}
foreach key [lsort [dict keys $figures scan_hops.from_*]] {
    if {$key ni {scan_hops.from_port scan_hops.from_port.hold_buffers}} {
        lappend lines "$key [figure $key]"
    }
}

lappend lines "leakage_activity $activity"
foreach corner $corners {
    set total [figure leakage.$corner]
    set groups [dict get $group_leakage $corner]
    if {abs($total - $groups) > 1e-3 * $groups} {
        error "account: $corner leakage of the counted cells [mw $total] mW against [mw $groups] mW of the tool's groups"
    }
    lappend lines "leakage.$corner.standard_cells_mw [mw $total]"
    foreach vt {L R SL} {
        lappend lines "leakage.$corner.vt.${vt}_mw [mw [figure leakage.$corner.vt.$vt]]"
    }
    foreach label {synthesis hold repair port_buffer clock_tree scan_enable_tree scan_lockup tie other} {
        lappend lines "leakage.$corner.origin.${label}_mw [mw [figure leakage.$corner.origin.$label]]"
    }
}
lappend lines "leakage.tt.srams_mw [mw [figure others.macro.leakage.tt]]"

set channel [open $listing_file w]
puts $channel "# name\tmaster\tkind\torigin\tvt\tleakage_ss_nw\tleakage_tt_nw\tleakage_ff_nw"
puts $channel [join [lsort $rows] \n]
close $channel

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
