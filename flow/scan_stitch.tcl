# SCAN STITCH
# The chains are cut from the global placement. Each chain takes one strip of the core, runs south down the
# strip's west half and back north up its east half, so that both ends lie near the north edge, where its scan
# pins are then moved. Chain 0 starts on the hclk flops and passes to clk through a lockup latch.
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

# CLOCK DOMAINS
# Each flop is traced back through clock gates, buffers and inverters to its clock port.
set roots {}
set hclk_flops {}
set clk_flops {}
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

    set net [[$inst findITerm CLK] getNet]
    set path {}
    while {![dict exists $roots $net]} {
        if {$net eq "NULL" || [llength $path] > 64} {
            error "scan stitch: the clock of [$inst getName] reaches no port"
        }
        lappend path $net
        set ports [$net getBTerms]
        if {[llength $ports]} {
            dict set roots $net [[lindex $ports 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan stitch: clock net [$net getName] has no driver"
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {^ICG} $cell]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            error "scan stitch: clock net [$net getName] is driven by $cell"
        }
    }
    set root [dict get $roots $net]
    foreach step $path {
        dict set roots $step $root
    }

    set location [$inst getLocation]
    set record [list $inst [lindex $location 0] [lindex $location 1]]
    switch -- $root {
        hclk {lappend hclk_flops $record}
        clk {lappend clk_flops $record}
        default {error "scan stitch: [$inst getName] is clocked from port $root"}
    }
}

set hclk_count [llength $hclk_flops]
set total [expr {$hclk_count + [llength $clk_flops]}]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
if {$hclk_count == 0 || $hclk_count > $base} {
    error "scan stitch: $hclk_count hclk flops cannot head a chain of $base"
}
puts "scan stitch: $total scan flops ($hclk_count on hclk), $unscanned synchronizer flops left out"

# STRIPS
# Strips hold equal counts, west to east. The strip under the hclk flops becomes chain 0, and its share of clk
# flops is smaller by the hclk count.
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$base + ($chain < $extra)}]
}
set hclk_x 0.0
foreach record $hclk_flops {
    set hclk_x [expr {$hclk_x + [lindex $record 1]}]
}
set hclk_x [expr {$hclk_x / $hclk_count}]
set west 0
foreach record [concat $hclk_flops $clk_flops] {
    if {[lindex $record 1] < $hclk_x} {
        incr west
    }
}
set hclk_strip [expr {min($chain_count - 1, $west * $chain_count / $total)}]

set strip_chain {}
set next 1
for {set strip 0} {$strip < $chain_count} {incr strip} {
    if {$strip == $hclk_strip} {
        lappend strip_chain 0
    } else {
        lappend strip_chain $next
        incr next
    }
}

set clk_flops [lsort -real -index 1 $clk_flops]
set start 0
set chains {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
    set chain [lindex $strip_chain $strip]
    set share [lindex $sizes $chain]
    if {$chain == 0} {
        set share [expr {$share - $hclk_count}]
    }
    set members [lrange $clk_flops $start [expr {$start + $share - 1}]]
    incr start $share

    # Down the west half, up the east half
    set half [expr {([llength $members] + 1) / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 2 [lrange $members $half end]]
    dict set chains $chain [shorten_chain [concat $down $up] 30]
}

# HCLK ORDER
# Nearest neighbour from the northernmost hclk flop, then shortened like the strips.
set remaining [lsort -real -decreasing -index 2 $hclk_flops]
set ordered [list [lindex $remaining 0]]
set remaining [lrange $remaining 1 end]
while {[llength $remaining]} {
    lassign [lindex $ordered end] - last_x last_y
    set best 0
    set best_distance Inf
    for {set index 0} {$index < [llength $remaining]} {incr index} {
        lassign [lindex $remaining $index] - x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    lappend ordered [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
}
set hclk_flops [shorten_chain $ordered 30]

# LOCKUP LATCH
# The latch is transparent while hclk is low, so the clk flop behind it takes the bit that the last hclk flop
# held before the shared tester edge, whatever the skew between the two trees.
set last_hclk [lindex [lindex $hclk_flops end] 0]
set lockup [odb::dbInst_create $block [$database findMaster DLLx1_ASAP7_75t_L] scan_lockup]
set location [$last_hclk getLocation]
$lockup setLocation {*}$location
$lockup setPlacementStatus PLACED
[$lockup findITerm CLK] connect [[$last_hclk findITerm CLK] getNet]
dict set chains 0 [concat $hclk_flops [list [list $lockup {*}$location]] [dict get $chains 0]]

# CONNECT
# Every flop's output already has a net, unless nothing reads it.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set wire 0
set top [[$block getDieArea] yMax]

# NORTH PIN TRACKS
# The placer put the north pins on every other M5 track. The scan pins take the nearest track that keeps that spacing
# from every pin already there, since place_pin would otherwise stack two pins on one track.
set track_pitch [expr {round(0.048 * $micron)}]
set track_offset [expr {round(0.012 * $micron)}]
set north_pins {}
foreach port [$block getBTerms] {
    if {[string match "scan_*" [$port getName]]} {
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMax] == $top} {
                lappend north_pins [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}

proc free_north_track {x pins_name track_pitch track_offset} {
    upvar 1 $pins_name north_pins
    set track [expr {round(double($x - $track_offset) / $track_pitch)}]
    for {set step 0} {$step < 1000} {incr step} {
        foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
            set position [expr {$track_offset + $candidate * $track_pitch}]
            set clear 1
            foreach other $north_pins {
                if {abs($other - $position) < 2 * $track_pitch} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend north_pins $position
                return $position
            }
        }
    }
    error "scan stitch: no free north track near $x"
}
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

    # SCAN PINS
    # The pins were placed before the chains existed. Each goes to the free north track nearest its chain's end.
    foreach {port record} [list "scan_in\[$chain\]" [lindex $records 0] "scan_out\[$chain\]" [lindex $records end]] {
        set x [expr {double([free_north_track [lindex $record 1] north_pins $track_pitch $track_offset]) / $micron}]
        place_pin -pin_name $port -layer M5 -location [list $x [expr {double($top) / $micron}]] -force_to_die_boundary
    }
}
close $chain_file
global_connect

puts [format "scan stitch: %d chains of %s flops, lockup latch after %s, %.0f um of chain wire" $chain_count \
    [join [lsort -unique -integer $sizes] " or "] [$last_hclk getName] [expr {double($wire) / $micron}]]
