set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# UNIT CLOCK GATES
# Each unit gate is found as a clock-gate cell whose clock pin is on a clock port's net. The gates of a port are
# set in two rows under the core's top edge, centred on the port, and legalized with everything else.
set gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach port [$net getBTerms] {
        dict lappend gates [$port getName] $inst
    }
}
if {![dict exists $gates clk] || ![dict exists $gates hclk]} {
    error "pre cts: no unit clock gate found on clk or hclk"
}

set pitch [expr {round(2.0 * $micron)}]
dict for {port members} $gates {
    set pin [[$block findBTerm $port] getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set per_row [expr {([llength $members] + 1) / 2}]
    set index 0
    foreach inst $members {
        set column [expr {$index % $per_row}]
        set row [expr {$index / $per_row + 1}]
        set x [expr {$centre + ($column - ($per_row - 1) / 2.0) * $pitch}]
        set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], round($x)))}]
        set y [expr {[$core yMax] - ($row + 1) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr index
    }
    puts "pre cts: [llength $members] unit clock gates placed under $port"
}

# GATES BY THEIR ENABLE
# A gate whose enable comes from input ports (CTS_GATES_AT_ENABLE, the 1,228.8 MHz grade's ingress gate) stands by
# the driver of its enable instead, so that the enable's wire is short and the gate's own clock arrives later, and
# it takes CTS_GATE_MASTER, whose enable setup is shorter.
if {[info exists ::env(CTS_GATES_AT_ENABLE)]} {
    foreach name $::env(CTS_GATES_AT_ENABLE) {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm ENA] eq "NULL"} {
            error "pre cts: $name is not a clock gate of this layout"
        }
        set driver ""
        foreach pin [[[$inst findITerm ENA] getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            error "pre cts: the enable of $name has no driving cell"
        }
        $inst setLocation {*}[$driver getLocation]
        $inst setPlacementStatus PLACED
        if {[info exists ::env(CTS_GATE_MASTER)] && $::env(CTS_GATE_MASTER) ne ""} {
            set master [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
            if {$master eq "NULL"} {
                error "pre cts: no master $::env(CTS_GATE_MASTER)"
            }
            $inst swapMaster $master
        }
        puts "pre cts: $name by its enable driver [$driver getName], [[$inst getMaster] getName]"
    }
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well before their registers. Their clock
# pins are taken off here and hung on the register tree once it stands.
set ::sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "pre cts: SRAM [$inst getName] has no clock net"
    }
    dict set ::sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "pre cts: [dict size $::sram_clocks] SRAM clock pins taken off their nets"
