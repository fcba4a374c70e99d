read_db $::env(COUNT_DB)
set block [ord::get_db_block]

proc master_of {inst} {
    [$inst getMaster] getName
}

proc is_buffer {inst} {
    regexp {^(BUF|HB[0-9]|INV)} [master_of $inst]
}

# KIND OF CELL
# Fill and decap cells are counted apart and left out of the total.
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    switch -regexp -- $name {
        {^(FILLER|DECAP)} { return fill }
        {^TAPCELL} { return tap }
        {^TIE} { return tie }
        {^ICG} { return clock_gate }
        {^(SDF|DFF|DHL|DLL|ASYNC)} { return register }
        {^(BUF|HB[0-9])} { return buffer }
        {^INV} { return inverter }
    }
    return logic
}

# ORIGIN
# Names that the flow's steps give, tried in this order.
set origins {
    {^hold[0-9]+$}                  hold
    {^(clkbuf|clkload)_}            clock_tree
    {^sram_clock_buffer}            clock_tree
    {^(input|output)[0-9]+$}        port_buffer
    {^port_buffer}                  port_buffer
    {^scan_out_buffer}              port_buffer
    {^(rebuffer|split|wire|place|clone|gate_clone|max_length)[0-9]*} repair
    {^(TAP_|PHY_)}                  tap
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
    if {[kind $inst] eq "tie"} {
        return tie
    }
    return synthesis
}

# LOADS OF A HOLD CHAIN
# A hold buffer is classed by what its chain of hold buffers finally feeds, and by what drives the chain.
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

# SCAN ENABLE TREE
# Buffers and inverters reached from the scan_en port through buffers and inverters alone.
set scan_tree {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [is_buffer $inst] && ![dict exists $scan_tree [$inst getName]]} {
            dict set scan_tree [$inst getName] 1
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend pending [$pin getNet]
                }
            }
        }
    }
}

# COUNT
set reference {}
if {[info exists ::env(COUNT_REFERENCE)] && $::env(COUNT_REFERENCE) ne ""} {
    set channel [open $::env(COUNT_REFERENCE)]
    foreach line [split [string trim [read $channel]] \n] {
        lassign [split $line \t] name master
        dict set reference $name $master
    }
    close $channel
}
set listing [open $::env(COUNT_OUT) w]
set kinds {}
set origin_counts {}
set hold_paths {}
set changes {}
set cells 0
set fill 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [master_of $inst]
    set kind [kind $inst]
    if {$kind eq "fill"} {
        incr fill
        continue
    }
    puts $listing "$name\t$master"
    incr cells
    dict incr kinds $kind
    set label [origin $inst]
    if {[dict exists $scan_tree $name] && $label ne "synthesis"} {
        set label scan_enable_tree
    }
    dict incr origin_counts $label
    if {$label eq "hold"} {
        dict incr hold_paths "[source_of $inst] to [lindex [lsort -unique [sinks_of $inst]] 0]"
    }
    if {[dict exists $reference $name]} {
        set before [dict get $reference $name]
        if {$before ne $master} {
            set change resized
            if {[regexp {^DFF} $before] && [regexp {^SDF} $master]} {
                set change scan_swap
            } elseif {[regsub {_ASAP7_75t_[A-Z]+$} $before {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
                set change threshold_swap
            }
            dict incr changes $change
        }
    }
}
close $listing
if {[dict size $reference]} {
    set gone 0
    dict for {name master} $reference {
        if {[$block findInst $name] eq "NULL"} {
            incr gone
        }
    }
    dict set changes removed $gone
}

puts "cells $cells (fill and decap left out: $fill)"
foreach {title table} [list kind $kinds origin $origin_counts "hold buffer path" $hold_paths \
                           "change from reference" $changes] {
    foreach {label count} [lsort -stride 2 -index 1 -integer -decreasing $table] {
        puts [format "%-22s %-34s %7d" $title $label $count]
    }
}
