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
