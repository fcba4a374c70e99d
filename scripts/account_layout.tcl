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

set patch_file ""
if {[info exists ::env(ACCOUNT_PATCH)]} {
    set patch_file [string trim $::env(ACCOUNT_PATCH)]
}
if {$patch_file ne ""} {
    present $patch_file "patch list"
}
# A netlist ECO (the 1,228.8 MHz grade, grade.mk) names the nets of its cones eco_ in the synthesized netlist that
# ACCOUNT_ECO_NETLIST gives.
set eco_netlist_file ""
if {[info exists ::env(ACCOUNT_ECO_NETLIST)]} {
    set eco_netlist_file [string trim $::env(ACCOUNT_ECO_NETLIST)]
}
if {$eco_netlist_file ne ""} {
    present $eco_netlist_file "netlist of the netlist ECO"
}
set expected_revision [setting ACCOUNT_REVISION]
if {![regexp {^0x[0-9a-fA-F]{1,2}$} $expected_revision]} {
    error "account: ACCOUNT_REVISION is not a byte in hex: $expected_revision"
}
set expected_revision [expr {$expected_revision}]

foreach {name variable} {ACCOUNT_SPARE_SHARE_MIN share_low ACCOUNT_SPARE_SHARE_MAX share_high
        ACCOUNT_SPARE_REACH_UM spare_reach} {
    set $variable [setting $name]
    if {![string is double -strict [set $variable]]} {
        error "account: $name is not a number: [set $variable]"
    }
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
    {^spare_g[0-9]+_tielo}          spare_tie
    {^spare_}                       spare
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

# ECO PATCH
# One row for each pin connection after the ECO: instance, pin, net, the net it was on in the base layout and a role in free text. Names are looked up
# as written and then without the database's escapes, so that u_result.bundles[0]$_DFFE_PP_ finds its flop.
proc plain {name} {
    string map {\\ ""} $name
}

set plain_names {Inst {} Net {}}
proc lookup {type name} {
    global block plain_names
    set object [$block find$type $name]
    if {$object ne "NULL"} {
        return $object
    }
    if {![dict size [dict get $plain_names $type]]} {
        foreach object [$block get${type}s] {
            dict set plain_names $type [plain [$object getName]] $object
        }
    }
    if {[dict exists $plain_names $type [plain $name]]} {
        return [dict get $plain_names $type [plain $name]]
    }
    return NULL
}

set patch_rows {}
set patch_pins {}
set patch_instances {}
if {$patch_file ne ""} {
    set channel [open $patch_file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        set fields [split $line \t]
        lassign $fields instance pin net was role
        if {[llength $fields] != 5 || $instance eq "" || $pin eq "" || $net eq "" || $was eq ""} {
            error "account: $patch_file:$number is not instance, pin, net, former net and role: $line"
        }
        if {[dict exists $patch_pins [plain $instance]/$pin]} {
            error "account: $patch_file:$number lists $instance/$pin a second time"
        }
        dict set patch_pins [plain $instance]/$pin [list $net $role]
        dict set patch_instances [plain $instance] 1
        lappend patch_rows [list $instance $pin $net $role]
    }
    close $channel
    if {![llength $patch_rows]} {
        error "account: $patch_file lists no connection"
    }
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
set spare_cells {}
set spare_ties {}
set registers {}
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
    switch -- $label {
        spare { lappend spare_cells $inst }
        spare_tie { lappend spare_ties $inst }
        default {
            if {$kind eq "register"} {
                lappend registers $inst
            }
        }
    }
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

proc figure {name {default 0}} {
    global figures
    expr {[dict exists $figures $name] ? [dict get $figures $name] : $default}
}

if {[dict size $reference]} {
    dict for {name master} $reference {
        if {[$block findInst $name] eq "NULL"} {
            add figures change.removed
        }
    }
}

if {[figure cells] == 0} {
    error "account: no placed standard cell in $database"
}

# SPARE CELLS
# Spares are known by name alone: spare_gNN_KIND is a spare of group NN, and spare_gNN_tielo* one of the group's
# tie cells, which are not spares themselves. Every finding below is a check line of the report, and a check that
# finds nothing to judge fails.
set checks {}
proc verdict {passed name text} {
    global checks
    lappend checks [list [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc named {items} {
    set text [join [lrange $items 0 2] ", "]
    if {[llength $items] > 3} {
        append text " and [expr {[llength $items] - 3}] more"
    }
    return $text
}

set spare_kinds {inv0 inv1 nand0 nand1 nor0 nor1 ao21 oa21 mux xor buf dly dff0 dff1}
set spare_groups {}
set misnamed {}
set spare_kind {}
set spare_group {}
foreach inst $spare_cells {
    set name [$inst getName]
    if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)$} $name -> label kind] || $kind ni [concat $spare_kinds icg]} {
        lappend misnamed $name
        continue
    }
    set number [scan $label %d]
    dict set spare_groups $number label g$label
    dict set spare_groups $number members $kind [[$inst getMaster] getName]
    dict set spare_kind $name $kind
    dict set spare_group $name $number
    add figures spares.kind.$kind
    add figures spares.master.[[$inst getMaster] getName]
    add figures spares.vt.[threshold $inst]
    add figures spares.area [area $inst]
}
set tie_group {}
set loose_ties {}
foreach inst $spare_ties {
    regexp {^spare_g([0-9]+)_tielo} [$inst getName] -> label
    set number [scan $label %d]
    add figures spare_ties.area [area $inst]
    if {[kind $inst] ne "tie" || ![string match TIELO* [[$inst getMaster] getName]]} {
        lappend misnamed [$inst getName]
    } elseif {![dict exists $spare_groups $number]} {
        lappend loose_ties [$inst getName]
    } else {
        dict set tie_group [$inst getName] $number
        set ties [expr {[dict exists $spare_groups $number ties] ? [dict get $spare_groups $number ties] : {}}]
        dict set spare_groups $number ties [linsert $ties end $inst]
    }
}

verdict [llength $spare_cells] spares.found "[llength $spare_cells] spare cells and [llength $spare_ties] spare tie cells"
verdict [expr {![llength $misnamed]}] spares.names \
    "[llength $misnamed] cells named spare_ but neither spare_gNN_KIND nor a TIELO cell spare_gNN_tielo*[expr {[llength $misnamed] ? " ([named $misnamed])" : ""}]"

# GROUPS
# Group numbers run without a gap, and every group holds the same kinds on the same masters, with a tie cell.
set numbers [lsort -integer [dict keys $spare_groups]]
set gaps {}
if {[llength $numbers]} {
    set digits [expr {[string length [dict get $spare_groups [lindex $numbers 0] label]] - 1}]
    for {set number [lindex $numbers 0]} {$number < [lindex $numbers end]} {incr number} {
        if {![dict exists $spare_groups $number]} {
            lappend gaps [format g%0*d $digits $number]
        }
    }
}
verdict [expr {[llength $numbers] && ![llength $gaps]}] spares.group_numbers \
    "[llength $numbers] groups[expr {[llength $numbers] ? " from [dict get $spare_groups [lindex $numbers 0] label] to [dict get $spare_groups [lindex $numbers end] label]" : ""}], [llength $gaps] missing[expr {[llength $gaps] ? " ([named $gaps])" : ""}]"

set signatures {}
dict for {number group} $spare_groups {
    set members [dict get $group members]
    set signature {}
    foreach kind [concat $spare_kinds icg] {
        if {[dict exists $members $kind]} {
            lappend signature $kind=[dict get $members $kind]
        }
    }
    dict set spare_groups $number signature $signature
    add signatures $signature
}
set common {}
set most 0
dict for {signature count} $signatures {
    if {$count > $most} {
        set common $signature
        set most $count
    }
}
set incomplete {}
set different {}
set tieless {}
set tie_counts {}
foreach number $numbers {
    set group [dict get $spare_groups $number]
    set missing {}
    foreach kind $spare_kinds {
        if {![dict exists $group members $kind]} {
            lappend missing $kind
        }
    }
    if {[llength $missing]} {
        lappend incomplete "[dict get $group label] without [join $missing " "]"
    }
    if {[dict get $group signature] ne $common} {
        set extra {}
        foreach member [dict get $group signature] {
            if {$member ni $common} {
                lappend extra $member
            }
        }
        lappend different "[dict get $group label] ([expr {[llength $extra] ? [join $extra " "] : "fewer members"}])"
    }
    set ties [expr {[dict exists $group ties] ? [llength [dict get $group ties]] : 0}]
    lappend tie_counts $ties
    if {!$ties} {
        lappend tieless [dict get $group label]
    }
}
verdict [expr {[llength $numbers] && ![llength $incomplete]}] spares.groups_complete \
    "[expr {[llength $numbers] - [llength $incomplete]}] of [llength $numbers] groups hold every kind ([join $spare_kinds " "])[expr {[llength $incomplete] ? ": [named $incomplete]" : ""}]"
verdict [expr {[llength $numbers] && ![llength $different]}] spares.groups_identical \
    "[expr {[llength $numbers] - [llength $different]}] of [llength $numbers] groups hold the same members on the same masters[expr {[llength $different] ? ", not [named $different]" : ""}]"
verdict [expr {[llength $numbers] && ![llength $tieless] && ![llength $loose_ties]}] spares.group_ties \
    "[expr {[llength $numbers] - [llength $tieless]}] of [llength $numbers] groups have a tie cell[expr {[llength $tieless] ? ", not [named $tieless]" : ""}], [llength $loose_ties] tie cells of no group[expr {[llength $loose_ties] ? " ([named $loose_ties])" : ""}]"

# SHARE
set spare_count [llength $spare_cells]
set spare_pct [expr {100.0 * $spare_count / [figure cells]}]
verdict [expr {$spare_count && $spare_pct >= $share_low && $spare_pct <= $share_high}] spares.share \
    "[format %.2f $spare_pct]% of the layout's [figure cells] cells are spares ($spare_count), limits $share_low% to $share_high%"

# REACH
# Every register, spares excluded, to the nearest spare cell, Manhattan between cell-box centres. Spares are
# binned on a grid of the reach. A spare in a bin k rings out is at least (k - 1) bins away, so the search stops
# once the nearest found is within the rings already searched.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set bin [expr {$spare_reach * $dbu}]
set bins {}
foreach inst $spare_cells {
    lassign [centre $inst] x y
    dict lappend bins [expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}] [list $x $y $inst]
}
set die [$block getDieArea]
set rings [expr {int(ceil(max([$die dx], [$die dy]) / $bin)) + 1}]
set reach_worst -1
set reach_register ""
set reach_spare ""
set beyond {}
foreach register $registers {
    lassign [centre $register] x y
    set column [expr {int(floor($x / $bin))}]
    set row [expr {int(floor($y / $bin))}]
    set best Inf
    set nearest ""
    for {set ring 0} {$ring <= $rings} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins $i,$j]} {
                    continue
                }
                foreach candidate [dict get $bins $i,$j] {
                    lassign $candidate spare_x spare_y spare
                    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest $spare
                    }
                }
            }
        }
        if {$best <= $ring * $bin} {
            break
        }
    }
    if {$nearest eq ""} {
        break
    }
    set best [expr {$best / $dbu}]
    if {$best > $spare_reach} {
        lappend beyond [$register getName]
    }
    if {$best > $reach_worst} {
        set reach_worst $best
        set reach_register [$register getName]
        set reach_spare [$nearest getName]
    }
}
if {![llength $registers]} {
    verdict 0 spares.register_reach "no register found"
} elseif {$reach_spare eq ""} {
    verdict 0 spares.register_reach "no spare cell to measure [llength $registers] registers against"
} else {
    verdict [expr {$reach_worst <= $spare_reach}] spares.register_reach \
        "register $reach_register is [format %.2f $reach_worst] um from the nearest spare ($reach_spare), limit $spare_reach um, [llength $beyond] of [llength $registers] registers beyond it"
}

# SPARES IN USE
# A spare is in use once the patch names a pin of it. Ties, open outputs and dont_touch are checked on the spares
# left, and the spares in use are judged against the patch further down.
set used_spares {}
set unused_spares {}
foreach inst $spare_cells {
    if {[dict exists $patch_instances [plain [$inst getName]]]} {
        lappend used_spares $inst
    } else {
        lappend unused_spares $inst
    }
}

# TIES
# Every spare input but a clock pin and a clock gate's test enable takes a tie net of its own group, and a tie net
# feeds nothing else.
proc tie_fault {pin} {
    global tie_group spare_group
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return "$name unconnected"
    }
    lassign [driver $net] type object
    if {$type ne "cell"} {
        return "$name from [expr {$type eq "port" ? "port $object" : "no driver"}]"
    }
    if {![dict exists $tie_group [$object getName]]
            || [dict get $tie_group [$object getName]] != [dict get $spare_group [[$pin getInst] getName]]} {
        return "$name from [$object getName]"
    }
    return ""
}

set spare_inputs 0
set floating {}
set foreign {}
set clock_pins {}
set enable_pins {}
foreach inst $spare_cells {
    set name [$inst getName]
    if {![dict exists $spare_kind $name]} {
        continue
    }
    set in_use [dict exists $patch_instances [plain $name]]
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} {
            lappend clock_pins $pin
            continue
        }
        if {[dict get $spare_kind $name] eq "icg" && [$mterm getName] eq "SE"} {
            lappend enable_pins $pin
            continue
        }
        if {$in_use} {
            continue
        }
        incr spare_inputs
        if {[$pin getNet] eq "NULL"} {
            lappend floating $name/[$mterm getName]
        } elseif {[set fault [tie_fault $pin]] ne ""} {
            lappend foreign $fault
        }
    }
}
verdict [expr {$spare_inputs && ![llength $floating] && ![llength $foreign]}] spares.inputs_tied \
    "[expr {$spare_inputs - [llength $floating] - [llength $foreign]}] of $spare_inputs inputs of the [llength $unused_spares] spares left on a tie net of their group, [llength $floating] unconnected[expr {[llength $floating] ? " ([named $floating])" : ""}], [llength $foreign] driven otherwise[expr {[llength $foreign] ? " ([named $foreign])" : ""}]"

set tie_nets {}
set stray_loads {}
foreach inst $spare_ties {
    if {![dict exists $tie_group [$inst getName]]} {
        continue
    }
    set number [dict get $tie_group [$inst getName]]
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [set net [$pin getNet]] eq "NULL"} {
            continue
        }
        lappend tie_nets $net
        if {![string match spare_* [$net getName]]} {
            lappend stray_loads "net [$net getName] not named spare_"
        }
        foreach bterm [$net getBTerms] {
            lappend stray_loads "port [$bterm getName] on [$net getName]"
        }
        foreach load [$net getITerms] {
            if {$load eq $pin} {
                continue
            }
            set other [[$load getInst] getName]
            if {![dict exists $spare_group $other] || [dict get $spare_group $other] != $number} {
                lappend stray_loads "$other/[[$load getMTerm] getName] on [$net getName]"
            }
        }
    }
}
verdict [expr {[llength $tie_nets] && ![llength $stray_loads]}] spares.tie_nets \
    "[llength $tie_nets] tie nets, named spare_ and feeding only spare inputs of their group[expr {[llength $stray_loads] ? ", not [named $stray_loads]" : ""}]"

# OPEN OUTPUTS
# The output of a spare left has no net. The one output allowed a load is a spare clock gate's, where it clocks
# the spare flops of its own group and nothing else. That is where a group may hang its flops in the clock tree.
set spare_outputs 0
set open_outputs 0
set unloaded_outputs 0
set gate_outputs 0
set loaded {}
foreach inst $unused_spares {
    set name [$inst getName]
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        incr spare_outputs
        set net [$pin getNet]
        if {$net eq "NULL"} {
            incr open_outputs
            continue
        }
        set loads [llength [$net getBTerms]]
        set own_flops 0
        foreach load [$net getITerms] {
            if {$load eq $pin || ![$load isInputSignal]} {
                continue
            }
            incr loads
            set other [[$load getInst] getName]
            if {[dict exists $spare_kind $other] && [dict get $spare_kind $other] in {dff0 dff1}
                    && [dict get $spare_group $other] == [dict get $spare_group $name]
                    && [[$load getMTerm] getSigType] eq "CLOCK"} {
                incr own_flops
            }
        }
        if {!$loads} {
            incr unloaded_outputs
            lappend loaded "$name/[[$pin getMTerm] getName] on [$net getName] without a load"
        } elseif {[dict exists $spare_kind $name] && [dict get $spare_kind $name] eq "icg" && $loads == $own_flops} {
            incr gate_outputs
        } else {
            lappend loaded "$name/[[$pin getMTerm] getName] with $loads loads on [$net getName]"
        }
    }
}
verdict [expr {$spare_outputs && ![llength $loaded]}] spares.outputs_open \
    "$spare_outputs outputs of the [llength $unused_spares] spares left, $open_outputs without a net, $unloaded_outputs on a net without a load, $gate_outputs spare clock gates clocking their own group's spare flops, [expr {[llength $loaded] - $unloaded_outputs}] with another load[expr {[llength $loaded] ? " ([named $loaded])" : ""}]"

# CLOCK PINS
# A spare flop or clock gate hangs on the clk tree, reached back through buffers, inverters and clock gates, and a
# spare flop has no scan input, so it can be in no chain. A spare gate's test enable comes from the scan_en tree.
proc clock_source {net} {
    for {set step 0} {$step < 64} {incr step} {
        lassign [driver $net] type object
        if {$type ne "cell"} {
            return $type:$object
        }
        if {[kind $object] eq "clock_gate"} {
            set net [[$object findITerm CLK] getNet]
        } elseif {[is_buffer $object]} {
            set net [input_net $object]
        } else {
            return cell:[$object getName]
        }
        if {$net eq "NULL"} {
            return none:
        }
    }
    return loop:
}

set unclocked {}
foreach pin $clock_pins {
    set net [$pin getNet]
    set where "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {$net eq "NULL"} {
        lappend unclocked "$where unconnected"
    } elseif {[$net getSigType] ne "CLOCK"} {
        lappend unclocked "$where on [$net getName], not a clock net"
    } elseif {[set source [clock_source $net]] ne "port:clk"} {
        lappend unclocked "$where traced to $source"
    }
}
set spare_flops {}
set scan_spares {}
set clocked_spares {}
foreach inst $spare_cells {
    set name [$inst getName]
    if {[dict exists $spare_kind $name] && [dict get $spare_kind $name] in {dff0 dff1 icg}} {
        lappend clocked_spares $name
    }
    if {[kind $inst] eq "register"} {
        lappend spare_flops $name
        if {[$inst findITerm SI] ne "NULL" || [regexp {^SDF} [[$inst getMaster] getName]]} {
            lappend scan_spares $name
        }
    }
}
verdict [expr {[llength $clock_pins] && ![llength $unclocked] && [llength $clock_pins] == [llength $clocked_spares]}] \
    spares.clocked "[llength $clock_pins] clock pins of [llength $clocked_spares] spare flops and clock gates, [llength $unclocked] off the clk tree[expr {[llength $unclocked] ? " ([named $unclocked])" : ""}]"
verdict [expr {[llength $spare_flops] && ![llength $scan_spares]}] spares.flops_unscanned \
    "[llength $spare_flops] spare flops, [llength $scan_spares] with a scan input[expr {[llength $scan_spares] ? " ([named $scan_spares])" : ""}]"

set enable_faults {}
foreach pin $enable_pins {
    set net [$pin getNet]
    set where [[$pin getInst] getName]/SE
    if {$net eq "NULL"} {
        lappend enable_faults "$where unconnected"
        continue
    }
    lassign [driver $net] type object
    if {!(($type eq "port" && $object eq "scan_en") || ($type eq "cell" && [dict exists $scan_tree [$object getName]]))} {
        lappend enable_faults "$where on [$net getName], off the scan_en tree"
    }
}
if {[llength $enable_pins]} {
    verdict [expr {![llength $enable_faults]}] spares.gate_enables \
        "[llength $enable_pins] spare clock gates, [llength $enable_faults] with a test enable off the scan_en tree[expr {[llength $enable_faults] ? " ([named $enable_faults])" : ""}]"
}

# DONT TOUCH
# Spares are fixed once the layout is routed, and before that the clock tree builder must be free to reach them.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set touchable {}
foreach inst [concat $unused_spares $spare_ties] {
    if {![$inst isDoNotTouch]} {
        lappend touchable [$inst getName]
    }
}
foreach net $tie_nets {
    if {![$net isDoNotTouch]} {
        lappend touchable "net [$net getName]"
    }
}
set protected [expr {[llength $unused_spares] + [llength $spare_ties] + [llength $tie_nets]}]
if {$routed} {
    verdict [expr {$protected && ![llength $touchable]}] spares.dont_touch \
        "[expr {$protected - [llength $touchable]}] of $protected spares left, spare tie cells and tie nets are dont_touch[expr {[llength $touchable] ? ", not [named $touchable]" : ""}]"
} else {
    lappend checks [list "N/A" spares.dont_touch "the database has no detailed routing, so spares need not be dont_touch yet ([expr {$protected - [llength $touchable]}] of $protected are)"]
}

# PATCH
# Every connection that the patch lists is made in the database, and every net named eco_ is one of the patch's.
set patch_nets {}
set unmade {}
foreach row $patch_rows {
    lassign $row instance pin net role
    dict set patch_nets [plain $net] 1
    set inst [lookup Inst $instance]
    if {$inst eq "NULL"} {
        lappend unmade "$instance/$pin (no such cell)"
        continue
    }
    set terminal [$inst findITerm $pin]
    if {$terminal eq "NULL"} {
        lappend unmade "$instance/$pin (no such pin)"
    } elseif {[set found [$terminal getNet]] eq "NULL"} {
        lappend unmade "$instance/$pin (unconnected, listed on $net)"
    } elseif {[plain [$found getName]] ne [plain $net]} {
        lappend unmade "$instance/$pin (on [$found getName], listed on $net)"
    }
}
if {$patch_file eq ""} {
    lappend checks [list "N/A" eco.connections "no patch list given (ACCOUNT_PATCH)"]
} else {
    verdict [expr {![llength $unmade]}] eco.connections \
        "[expr {[llength $patch_rows] - [llength $unmade]}] of [llength $patch_rows] connections of the patch made[expr {[llength $unmade] ? ", not [named $unmade]" : ""}]"
}

set spliced_nets {}
if {$eco_netlist_file ne ""} {
    set handle [open $eco_netlist_file]
    foreach {- name} [regexp -all -inline -line {^\s*wire\s+(eco_\S+);} [read $handle]] {
        dict set spliced_nets $name 1
    }
    close $handle
    if {![dict size $spliced_nets]} {
        error "account: $eco_netlist_file declares no net named eco_"
    }
}
set eco_nets 0
set strays {}
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
        incr eco_nets
        if {![dict exists $patch_nets [plain [$net getName]]] && ![dict exists $spliced_nets [plain [$net getName]]]} {
            lappend strays [$net getName]
        }
    }
}
verdict [expr {![llength $strays]}] eco.nets \
    "$eco_nets nets named eco_, [llength $strays] of them neither in the patch nor in the netlist ECO[expr {[llength $strays] ? " ([named $strays])" : ""}]"

# SPARES THAT THE PATCH USES
# A spare in use drives a net with a load from its output, as the patch lists it, and every input that the patch
# leaves out stays on a tie net of its group.
set served {}
set misused {}
foreach inst $used_spares {
    set name [$inst getName]
    foreach pin [$inst getITerms] {
        set key [plain $name]/[[$pin getMTerm] getName]
        set listed [dict exists $patch_pins $key]
        if {[$pin isOutputSignal]} {
            set net [$pin getNet]
            set loads 0
            if {$net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
            if {!$listed} {
                lappend misused "$key left out of the patch"
            } elseif {!$loads} {
                lappend misused "$key drives no load"
            } else {
                lappend served [list $name [[$inst getMaster] getName] [$net getName] [lindex [dict get $patch_pins $key] 1]]
            }
        } elseif {[$pin isInputSignal] && !$listed && [[$pin getMTerm] getSigType] ne "CLOCK"
                && [set fault [tie_fault $pin]] ne ""} {
            lappend misused "$fault, left out of the patch"
        }
    }
}
if {$patch_file eq ""} {
    lappend checks [list "N/A" eco.spares_used "no patch list given (ACCOUNT_PATCH)"]
} else {
    verdict [expr {[llength $used_spares] && ![llength $misused]}] eco.spares_used \
        "[llength $used_spares] spares in use, [llength $served] serving a net that the patch lists[expr {[llength $misused] ? ", not [named $misused]" : ""}]"
}

# REVISION CELLS
# Bit k of the revision field is a tie-high, a tie-low and a buffer whose input takes one of the two, so that a
# metal change can flip it.
set revision {}
set revision_strays {}
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {![string match u_regs.g_revision* $plain]} {
        continue
    }
    if {[regexp {^u_regs\.g_revision\[([0-7])\]\.u_bit\.(u_tie_hi|u_tie_lo|u_drive)$} $plain -> bit part]} {
        dict set revision $bit $part $inst
    } else {
        lappend revision_strays $plain
    }
}
set revision_faults {}
set revision_value 0
set revision_cells 0
for {set bit 0} {$bit < 8} {incr bit} {
    foreach {part pattern} {u_tie_hi ^TIEHI u_tie_lo ^TIELO u_drive ^BUF} {
        if {![dict exists $revision $bit $part]} {
            lappend revision_faults "bit $bit without $part"
            continue
        }
        incr revision_cells
        set master [[[dict get $revision $bit $part] getMaster] getName]
        if {![regexp $pattern $master]} {
            lappend revision_faults "bit $bit $part is $master"
        }
    }
    if {![dict exists $revision $bit u_drive]} {
        continue
    }
    set pin [[dict get $revision $bit u_drive] findITerm A]
    if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} {
        lappend revision_faults "bit $bit drive input open"
        continue
    }
    lassign [driver $net] type object
    if {$type eq "cell" && [dict exists $revision $bit u_tie_hi] && $object eq [dict get $revision $bit u_tie_hi]} {
        set revision_value [expr {$revision_value | (1 << $bit)}]
    } elseif {!($type eq "cell" && [dict exists $revision $bit u_tie_lo] && $object eq [dict get $revision $bit u_tie_lo])} {
        lappend revision_faults "bit $bit drive input from [expr {$type eq "cell" ? [$object getName] : "$type $object"}]"
    }
}
set revision_bits [join [lmap bit {7 6 5 4 3 2 1 0} {expr {($revision_value >> $bit) & 1}}] ""]
verdict [expr {![llength $revision_faults] && $revision_value == $expected_revision}] revision.value \
    "bits 7 to 0 read $revision_bits from their ties, [format 0x%02x $revision_value] against [format 0x%02x $expected_revision] expected[expr {[llength $revision_faults] ? ", not read in full" : ""}]"
verdict [expr {![llength $revision_faults] && ![llength $revision_strays]}] revision.cells \
    "$revision_cells of 24 revision cells, tie-high, tie-low and buffer of each bit with the buffer on its own ties[expr {[llength $revision_faults] ? ", not [named $revision_faults]" : ""}][expr {[llength $revision_strays] ? ", [llength $revision_strays] stray ([named $revision_strays])" : ""}]"

# REPORT
# One figure a line, its label and then its value. Areas are in um2, leakage in mW. The checks close the report.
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

set spare_area [figure spares.area]
set tie_area [figure spare_ties.area]
lappend lines "spares $spare_count"
lappend lines "spares.share_pct [percent $spare_count $cells]"
lappend lines "spares.area_um2 [um2 $spare_area]"
lappend lines "spare_ties [llength $spare_ties]"
lappend lines "spare_ties.area_um2 [um2 $tie_area]"
lappend lines "cells_without_spares_and_ties [expr {$cells - $spare_count - [llength $spare_ties]}]"
lappend lines "cell_area_without_spares_and_ties_um2 [um2 [expr {[figure area] - $spare_area - $tie_area}]]"
lappend lines "spares.groups [llength $numbers]"
lappend lines "spares.group_members [join $common " "]"
lappend lines "spares.group_ties [expr {[llength $tie_counts] ? "[tcl::mathfunc::min {*}$tie_counts] to [tcl::mathfunc::max {*}$tie_counts]" : 0}]"
foreach kind [concat $spare_kinds icg] {
    lappend lines "spares.kind.$kind [figure spares.kind.$kind]"
}
foreach key [lsort [dict keys $figures spares.master.*]] {
    lappend lines "$key [figure $key]"
}
foreach vt {L R SL} {
    lappend lines "spares.vt.$vt [figure spares.vt.$vt]"
}
lappend lines "spares.used [llength $used_spares]"
lappend lines "spares.left [llength $unused_spares]"
set left {}
foreach inst $unused_spares {
    if {[dict exists $spare_kind [$inst getName]]} {
        add left [dict get $spare_kind [$inst getName]]
    }
}
foreach kind [concat $spare_kinds icg] {
    lappend lines "spares.left.kind.$kind [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}]"
}
lappend lines "spares.flops [llength $spare_flops]"
lappend lines "spares.clock_gates [llength $enable_pins]"
lappend lines "spares.inputs $spare_inputs"
lappend lines "spares.tie_nets [llength $tie_nets]"
lappend lines "spares.outputs $spare_outputs"
lappend lines "spares.outputs_without_net $open_outputs"
lappend lines "spares.outputs_clocking_own_flops $gate_outputs"
lappend lines "spares.registers [llength $registers]"
lappend lines "spares.register_reach_worst_um [expr {$reach_spare eq "" ? "none" : [format %.2f $reach_worst]}]"
lappend lines "spares.register_reach_worst_register [expr {$reach_spare eq "" ? "none" : $reach_register}]"
lappend lines "spares.registers_beyond_reach [llength $beyond]"
lappend lines "revision.cells $revision_cells"
lappend lines "revision.value [format 0x%02x $revision_value]"
lappend lines "revision.expected [format 0x%02x $expected_revision]"
lappend lines "eco.patch [expr {$patch_file eq "" ? "none" : $patch_file}]"
lappend lines "eco.patch_connections [llength $patch_rows]"
lappend lines "eco.patch_nets [dict size $patch_nets]"
lappend lines "eco.nets_named_eco $eco_nets"
foreach item [lsort -index 0 $served] {
    lassign $item name master net role
    lappend lines "eco.spare $name $master serves $net[expr {$role eq "" ? "" : " ($role)"}]"
}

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
    foreach label {synthesis hold repair port_buffer clock_tree scan_enable_tree scan_lockup tie spare spare_tie other} {
        lappend lines "leakage.$corner.origin.${label}_mw [mw [figure leakage.$corner.origin.$label]]"
    }
    set spare_leakage [expr {[figure leakage.$corner.origin.spare] + [figure leakage.$corner.origin.spare_tie]}]
    lappend lines "leakage.$corner.spares_and_ties_mw [mw $spare_leakage]"
    lappend lines "leakage.$corner.spares_and_ties_pct [percent $spare_leakage $total]"
}
lappend lines "leakage.tt.srams_mw [mw [figure others.macro.leakage.tt]]"

set channel [open $listing_file w]
puts $channel "# name\tmaster\tkind\torigin\tvt\tleakage_ss_nw\tleakage_tt_nw\tleakage_ff_nw"
puts $channel [join [lsort $rows] \n]
close $channel

set tally {PASS 0 FAIL 0 N/A 0}
foreach check $checks {
    lassign $check status name text
    lappend lines "$status $name $text"
    dict incr tally $status
}
lappend lines "checks: [dict get $tally PASS] passed, [dict get $tally N/A] not applicable, [dict get $tally FAIL] failed"
set failed [dict get $tally FAIL]

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
if {$failed} {
    exit 1
}
