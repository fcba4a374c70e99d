# SCAN STITCH
# The chains are cut from the global placement. Flops are ordered gate by gate, so that a hop between two flops
# stays within one clock gate's subtree wherever it can, and the ordered flops are cut into equal chains. Chain 0
# starts on the hclk flops and passes to clk through a lockup latch. The scan pins keep the places of the pin map.
set block [ord::get_db_block]
set database [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chain_count 16

# Shortens a chain by reversing stretches of up to window flops where that saves wire. The ends stay put.
proc shorten_chain {records window} {
    set count [llength $records]
    set improved 1
    for {set pass 0} {$improved && $pass < 20} {incr pass} {
        set improved 0
        for {set first 1} {$first < $count - 2} {incr first} {
            lassign [lindex $records [expr {$first - 1}]] - ax ay
            lassign [lindex $records $first] - bx by
            set limit [expr {min($count - 1, $first + $window)}]
            for {set last [expr {$first + 1}]} {$last < $limit} {incr last} {
                lassign [lindex $records $last] - cx cy
                lassign [lindex $records [expr {$last + 1}]] - dx dy
                set before [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)}]
                set after [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)}]
                if {$after < $before} {
                    set records [lreplace $records $first $last {*}[lreverse [lrange $records $first $last]]]
                    lassign [lindex $records $first] - bx by
                    set improved 1
                }
            }
        }
    }
    return $records
}

proc chain_wire {records} {
    set wire 0
    for {set index 1} {$index < [llength $records]} {incr index} {
        lassign [lindex $records [expr {$index - 1}]] - ax ay
        lassign [lindex $records $index] - bx by
        set wire [expr {$wire + abs($ax - $bx) + abs($ay - $by)}]
    }
    return $wire
}

# Orders a group of flops by columns of the given width, west to east, alternately south and north.
proc serpentine {records width} {
    set west [lindex [lsort -real -index 1 $records] 0 1]
    set columns {}
    foreach record $records {
        dict lappend columns [expr {int(([lindex $record 1] - $west) / $width)}] $record
    }
    set ordered {}
    set north 0
    foreach column [lsort -integer [dict keys $columns]] {
        set order [expr {$north ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -real $order -index 2 [dict get $columns $column]]
        set north [expr {!$north}]
    }
    return [shorten_chain $ordered 30]
}

proc distance {x y record} {
    expr {abs([lindex $record 1] - $x) + abs([lindex $record 2] - $y)}
}

# Joins the groups one after another, each entered at whichever end lies nearer the last flop.
proc join_groups {groups x y} {
    set sequence {}
    while {[dict size $groups]} {
        set best ""
        foreach key [dict keys $groups] {
            set members [dict get $groups $key]
            foreach reverse {0 1} record [list [lindex $members 0] [lindex $members end]] {
                set length [distance $x $y $record]
                if {$best eq "" || $length < $best_length} {
                    set best $key
                    set best_reverse $reverse
                    set best_length $length
                }
            }
        }
        set members [dict get $groups $best]
        if {$best_reverse} {
            set members [lreverse $members]
        }
        lappend sequence {*}$members
        lassign [lindex $members end] - x y
        dict unset groups $best
    }
    return $sequence
}

# CLOCK SOURCES
# A flop's clock is traced back through buffers and inverters to the nearest clock gate, and on to the port. The
# flops of one gate share a subtree once the tree is built, so a hop between two of them sees little skew.
set ::clock_sources {}
proc clock_source {net} {
    global clock_sources
    if {$net eq "NULL"} {
        error "scan stitch: a clock path reaches no port"
    }
    if {[dict exists $clock_sources $net]} {
        return [dict get $clock_sources $net]
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
        set source [list [[lindex $ports 0] getName] ungated]
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^ICG} $cell]} {
            set source [list [lindex [clock_source [[$inst findITerm CLK] getNet]] 0] [$inst getName]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set source [clock_source [[$inst findITerm A] getNet]]
        } else {
            error "scan stitch: clock net [$net getName] is driven by $cell"
        }
    }
    dict set clock_sources $net $source
    return $source
}

set groups [dict create hclk {} clk {}]
set gate_of {}
set total 0
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFASRHQN} $master]} {
        incr unscanned
        continue
    }
    if {![regexp {^SDFH} $master]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            error "scan stitch: [$inst getName] ($master) is a register that no chain can take"
        }
        continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] root gate
    if {$root ni {hclk clk}} {
        error "scan stitch: [$inst getName] is clocked from port $root"
    }
    set location [$inst getLocation]
    dict update groups $root domain {
        dict lappend domain $gate [list $inst [lindex $location 0] [lindex $location 1]]
    }
    dict set gate_of $inst $gate
    incr total
}
set hclk_count 0
foreach members [dict values [dict get $groups hclk]] {
    incr hclk_count [llength $members]
}
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
if {$hclk_count == 0 || $hclk_count > $base} {
    error "scan stitch: $hclk_count hclk flops cannot head a chain of $base"
}
puts "scan stitch: $total scan flops ($hclk_count on hclk) under [dict size $::clock_sources] clock nets,\
      $unscanned synchronizer flops left out"

# ORDER
# Each gate's flops form one serpentine of 5 um columns. The hclk groups come first, from the north edge above
# them, and the clk groups follow from where the hclk flops end.
set column [expr {round(5.0 * $micron)}]
set core_top [[$block getCoreArea] yMax]
set sequences {}
foreach domain {hclk clk} {
    set ordered {}
    dict for {gate members} [dict get $groups $domain] {
        dict set ordered $gate [serpentine $members $column]
        puts "scan stitch: [llength $members] $domain flops behind [expr {$gate eq "ungated" ? "no gate" : $gate}]"
    }
    if {$domain eq "hclk"} {
        set x 0.0
        foreach members [dict values $ordered] {
            foreach record $members {
                set x [expr {$x + [lindex $record 1] / $hclk_count}]
            }
        }
        set y $core_top
    } else {
        lassign [lindex [dict get $sequences hclk] end] - x y
    }
    dict set sequences $domain [join_groups $ordered $x $y]
}
set hclk_flops [dict get $sequences hclk]

# LOCKUP LATCH
# The latch is transparent while hclk is low, so the clk flop behind it takes the bit that the last hclk flop
# held before the shared tester edge, whatever the skew between the two trees.
set last_hclk [lindex [lindex $hclk_flops end] 0]
set lockup [odb::dbInst_create $block [$database findMaster DLLx1_ASAP7_75t_L] scan_lockup]
set location [$last_hclk getLocation]
$lockup setLocation {*}$location
$lockup setPlacementStatus PLACED
[$lockup findITerm CLK] connect [[$last_hclk findITerm CLK] getNet]

# CHAINS
# Chains hold equal counts, cut from one sequence. Chain 0 takes the hclk flops, the latch and the first clk flops.
set sequence [concat $hclk_flops [list [list $lockup {*}$location]] [dict get $sequences clk]]
set sizes {}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$base + ($chain < $extra)}]
    lappend sizes $size
    set length [expr {$chain == 0 ? $size + 1 : $size}]
    dict set chains $chain [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
}
if {$start != [llength $sequence]} {
    error "scan stitch: [llength $sequence] chain members, $start placed in chains"
}

# SCAN PINS
# The pins keep their places, so each cut after chain 0 goes to the pair of scan pins nearest its two ends, and runs
# from whichever end lies nearer the scan input. Pairs are taken cheapest first.
proc pin_centre {block name} {
    set box [[$block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set options {}
for {set cut 1} {$cut < $chain_count} {incr cut} {
    set members [dict get $chains $cut]
    for {set chain 1} {$chain < $chain_count} {incr chain} {
        lassign [pin_centre $block "scan_in\[$chain\]"] in_x in_y
        lassign [pin_centre $block "scan_out\[$chain\]"] out_x out_y
        foreach reverse {0 1} {
            set ordered [expr {$reverse ? [lreverse $members] : $members}]
            set cost [expr {[distance $in_x $in_y [lindex $ordered 0]] + [distance $out_x $out_y [lindex $ordered end]]}]
            lappend options [list $cost $cut $chain $reverse]
        }
    }
}
set assigned [dict create 0 [dict get $chains 0]]
set used_cuts {}
foreach option [lsort -real -index 0 $options] {
    lassign $option cost cut chain reverse
    if {[dict exists $assigned $chain] || $cut in $used_cuts} {
        continue
    }
    set members [dict get $chains $cut]
    dict set assigned $chain [expr {$reverse ? [lreverse $members] : $members}]
    lappend used_cuts $cut
}
set chains $assigned
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {[llength [dict get $chains $chain]] - ($chain == 0)}]
}

set crossings 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous ""
    foreach record [dict get $chains $chain] {
        set inst [lindex $record 0]
        if {$inst eq $lockup} {
            set previous ""
            continue
        }
        if {$previous ne "" && [dict get $gate_of $previous] ne [dict get $gate_of $inst]} {
            incr crossings
        }
        set previous $inst
    }
}
puts "scan stitch: $crossings hops pass from one clock gate's flops to another's"

# CONNECT
# Every flop's output already has a net, unless nothing reads it.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set wire 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set records [dict get $chains $chain]
    set wire [expr {$wire + [chain_wire $records]}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach record $records {
        set inst [lindex $record 0]
        set input [expr {$inst eq $lockup ? "D" : "SI"}]
        set output [expr {$inst eq $lockup ? "Q" : "QN"}]
        [$inst findITerm $input] connect $net

        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
            [$inst findITerm $output] connect $net
        }

        if {$inst eq $lockup} {
            set domain lockup
        } elseif {$chain == 0 && $position < $hclk_count} {
            set domain hclk
        } else {
            set domain clk
        }
        puts $chain_file "$chain $position $domain [$inst getName]"
        incr position
    }

    # The RTL ties scan_out low. The tie and any buffer behind it go, and a new buffer by the last flop drives
    # the port.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach pin [$port_net getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set driver [$pin getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            error "scan stitch: scan_out\[$chain\] is driven by [$driver getName], not by a tie"
        }
        set tie_net [expr {[regexp {^BUF} [[$driver getMaster] getName]] ? [[$driver findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $driver
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            if {[regexp {^TIE} [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
    }
    lassign [lindex $records end] - x y
    set buffer [odb::dbInst_create $block [$database findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer$chain"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
}
close $chain_file
global_connect

puts [format "scan stitch: %d chains of %s flops, lockup latch after %s, %.0f um of chain wire" $chain_count \
    [join [lsort -unique -integer $sizes] " or "] [$last_hclk getName] [expr {double($wire) / $micron}]]
